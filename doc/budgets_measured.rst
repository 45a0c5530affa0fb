.. Written by scripts/budget_table.py from the flat boundary check of one-lane layouts built at commit 687f258 (top GDS d1dd2bce..., slice GDS b09b1f1c...).

.. list-table:: Top side / slice side in ps, func SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 177.5 / 164.2
     - 160.8 / 166.2
     - 168.5 / 165.1
     - 151.6 / 166.7
   * - ``book_credit``
     - 77.0 / 146.3
     - 138.1 / 139.3
     - 71.7 / 136.4
     - 149.1 / 139.3
   * - ``book_data``
     - 189.2 / 167.4
     - 194.2 / 165.2
     - 184.8 / 180.9
     - 200.5 / 164.3
   * - ``book_valid``
     - 117.5 / 149.8
     - 115.5 / 155.9
     - 110.2 / 150.4
     - 112.5 / 153.4
   * - ``code_credit``
     - 134.4 / 106.9
     - 165.8 / 107.2
     - 122.4 / 108.2
     - 164.8 / 103.7
   * - ``code_index``
     - 162.1 / 156.9
     - 229.9 / 163.4
     - 158.5 / 156.0
     - 229.2 / 161.2
   * - ``code_last``
     - 128.1 / 138.8
     - 160.5 / 141.0
     - 132.7 / 139.7
     - 183.3 / 140.7
   * - ``code_scale``
     - 182.0 / 157.1
     - 196.1 / 152.5
     - 193.3 / 158.9
     - 194.3 / 155.2
   * - ``code_set``
     - 131.7 / 145.0
     - 164.7 / 146.0
     - 127.3 / 143.8
     - 163.8 / 149.4
   * - ``code_valid``
     - 123.3 / 151.6
     - 94.3 / 153.2
     - 113.2 / 150.6
     - 102.1 / 154.2
   * - ``drain_buffer``
     - 105.5 / 240.2
     - 101.7 / 241.7
     - 105.6 / 244.3
     - 104.2 / 244.2
   * - ``drain_read``
     - 95.3 / 228.5
     - 102.0 / 229.9
     - 102.0 / 230.1
     - 91.1 / 226.7
   * - ``drain_release``
     - 134.0 / 134.7
     - 127.9 / 132.8
     - 151.2 / 135.6
     - 130.8 / 127.6
   * - ``drain_row``
     - 126.6 / 239.8
     - 129.2 / 240.6
     - 119.4 / 244.4
     - 133.6 / 239.5
   * - ``row_data``
     - 154.3 / 222.5
     - 167.5 / 228.2
     - 146.5 / 223.1
     - 168.0 / 203.9
   * - ``rst_n``
     - 153.9 / 131.9
     - 150.6 / 132.0
     - 158.8 / 137.6
     - 155.7 / 131.8
   * - ``scan_in``
     - no path
     - no path
     - no path
     - no path
   * - ``scan_out``
     - no path
     - no path
     - no path
     - no path
   * - ``stat_conflict``
     - 125.4 / 122.6
     - 176.0 / 109.2
     - 127.7 / 110.0
     - 148.5 / 109.7
   * - ``tile_full``
     - 79.2 / 195.9
     - 113.5 / 170.5
     - 92.0 / 167.4
     - 112.6 / 175.7

.. list-table:: Top side / slice side in ps, func FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 78.8 / 75.5
     - 75.1 / 76.3
     - 78.1 / 75.9
     - 73.0 / 77.1
   * - ``book_credit``
     - 36.4 / 74.9
     - 86.3 / 71.7
     - 34.2 / 69.8
     - 95.9 / 71.4
   * - ``book_data``
     - 89.9 / 81.7
     - 113.2 / 81.3
     - 86.7 / 86.5
     - 103.6 / 88.0
   * - ``book_valid``
     - 54.2 / 75.2
     - 57.8 / 77.8
     - 54.8 / 75.5
     - 56.4 / 76.9
   * - ``code_credit``
     - 64.3 / 54.7
     - 99.0 / 55.5
     - 58.2 / 55.2
     - 91.1 / 55.3
   * - ``code_index``
     - 72.3 / 74.7
     - 126.0 / 80.6
     - 70.5 / 73.4
     - 135.5 / 83.4
   * - ``code_last``
     - 58.3 / 68.2
     - 76.4 / 70.6
     - 59.9 / 68.6
     - 86.0 / 70.4
   * - ``code_scale``
     - 83.4 / 73.5
     - 104.6 / 76.0
     - 87.3 / 75.1
     - 105.2 / 76.1
   * - ``code_set``
     - 59.5 / 70.3
     - 79.1 / 72.8
     - 57.5 / 69.8
     - 79.2 / 74.6
   * - ``code_valid``
     - 56.6 / 78.0
     - 51.4 / 78.9
     - 52.2 / 77.6
     - 51.8 / 79.2
   * - ``drain_buffer``
     - 54.4 / 158.1
     - 51.7 / 158.5
     - 53.8 / 159.4
     - 53.2 / 159.3
   * - ``drain_read``
     - 48.7 / 152.4
     - 51.1 / 153.0
     - 51.9 / 153.2
     - 46.0 / 151.4
   * - ``drain_release``
     - 61.2 / 67.0
     - 57.9 / 66.3
     - 70.0 / 67.8
     - 59.5 / 64.4
   * - ``drain_row``
     - 59.2 / 160.6
     - 59.4 / 159.4
     - 57.2 / 161.6
     - 62.3 / 159.2
   * - ``row_data``
     - 91.7 / 119.7
     - 81.7 / 115.6
     - 86.8 / 114.3
     - 79.9 / 104.0
   * - ``rst_n``
     - 71.3 / 62.9
     - 70.5 / 62.9
     - 74.6 / 65.1
     - 72.2 / 62.9
   * - ``scan_in``
     - no path
     - no path
     - no path
     - no path
   * - ``scan_out``
     - no path
     - no path
     - no path
     - no path
   * - ``stat_conflict``
     - 67.0 / 61.6
     - 101.2 / 56.0
     - 60.5 / 56.0
     - 87.7 / 56.4
   * - ``tile_full``
     - 42.3 / 105.2
     - 67.2 / 90.8
     - 46.3 / 89.1
     - 65.5 / 97.3

.. list-table:: Top side / slice side in ps, shift SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 177.5 / 164.2
     - 160.8 / 166.2
     - 168.5 / 165.1
     - 151.6 / 166.7
   * - ``book_credit``
     - 77.0 / 146.3
     - 138.1 / 139.3
     - 71.7 / 136.4
     - 149.1 / 139.3
   * - ``book_data``
     - 189.2 / 167.4
     - 194.2 / 165.2
     - 184.8 / 180.9
     - 200.5 / 164.3
   * - ``book_valid``
     - 117.5 / 149.8
     - 115.5 / 155.9
     - 110.2 / 150.4
     - 112.5 / 153.4
   * - ``code_credit``
     - 134.4 / 106.9
     - 165.8 / 107.2
     - 122.4 / 108.2
     - 164.8 / 103.7
   * - ``code_index``
     - 162.1 / 156.9
     - 229.9 / 163.4
     - 158.5 / 156.0
     - 229.2 / 161.2
   * - ``code_last``
     - 128.1 / 138.8
     - 160.5 / 141.0
     - 132.7 / 139.7
     - 183.3 / 140.7
   * - ``code_scale``
     - 182.0 / 157.1
     - 196.1 / 152.5
     - 193.3 / 158.9
     - 194.3 / 155.2
   * - ``code_set``
     - 131.7 / 145.0
     - 164.7 / 146.0
     - 127.3 / 143.8
     - 163.8 / 149.4
   * - ``code_valid``
     - 123.3 / 151.6
     - 94.3 / 153.2
     - 113.2 / 150.6
     - 102.1 / 154.2
   * - ``drain_buffer``
     - 105.5 / 240.2
     - 101.7 / 241.7
     - 105.6 / 244.3
     - 104.2 / 244.2
   * - ``drain_read``
     - 95.3 / 228.5
     - 102.0 / 229.9
     - 102.0 / 230.1
     - 91.1 / 226.7
   * - ``drain_release``
     - 134.0 / 134.7
     - 127.9 / 132.8
     - 151.2 / 135.6
     - 130.8 / 127.6
   * - ``drain_row``
     - 126.6 / 239.8
     - 129.2 / 240.6
     - 119.4 / 244.4
     - 133.6 / 239.5
   * - ``row_data``
     - 154.3 / 222.5
     - 167.5 / 228.2
     - 146.5 / 223.1
     - 168.0 / 203.9
   * - ``rst_n``
     - 153.9 / 131.9
     - 150.6 / 132.0
     - 158.8 / 137.6
     - 155.7 / 131.8
   * - ``scan_in``
     - 99.0 / 159.2
     - 144.0 / 157.2
     - 99.0 / 157.2
     - 139.0 / 158.2
   * - ``scan_out``
     - 2068.0 / 153.4
     - 2187.5 / 181.2
     - 2071.8 / 150.9
     - 2217.3 / 178.9
   * - ``stat_conflict``
     - 125.4 / 122.6
     - 176.0 / 109.2
     - 127.7 / 110.0
     - 148.5 / 109.7
   * - ``tile_full``
     - 79.2 / 195.9
     - 113.5 / 170.5
     - 92.0 / 167.4
     - 112.6 / 175.7

.. list-table:: Top side / slice side in ps, shift FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 78.8 / 75.5
     - 75.1 / 76.3
     - 78.1 / 75.9
     - 73.0 / 77.1
   * - ``book_credit``
     - 36.4 / 74.9
     - 86.3 / 71.7
     - 34.2 / 69.8
     - 95.9 / 71.4
   * - ``book_data``
     - 89.9 / 81.7
     - 113.2 / 81.3
     - 86.7 / 86.5
     - 103.6 / 88.0
   * - ``book_valid``
     - 54.2 / 75.2
     - 57.8 / 77.8
     - 54.8 / 75.5
     - 56.4 / 76.9
   * - ``code_credit``
     - 64.3 / 54.7
     - 99.0 / 55.5
     - 58.2 / 55.2
     - 91.1 / 55.3
   * - ``code_index``
     - 72.3 / 74.7
     - 126.0 / 80.6
     - 70.5 / 73.4
     - 135.5 / 83.4
   * - ``code_last``
     - 58.3 / 68.2
     - 76.4 / 70.6
     - 59.9 / 68.6
     - 86.0 / 70.4
   * - ``code_scale``
     - 83.4 / 73.5
     - 104.6 / 76.0
     - 87.3 / 75.1
     - 105.2 / 76.1
   * - ``code_set``
     - 59.5 / 70.3
     - 79.1 / 72.8
     - 57.5 / 69.8
     - 79.2 / 74.6
   * - ``code_valid``
     - 56.6 / 78.0
     - 51.4 / 78.9
     - 52.2 / 77.6
     - 51.8 / 79.2
   * - ``drain_buffer``
     - 54.4 / 158.1
     - 51.7 / 158.5
     - 53.8 / 159.4
     - 53.2 / 159.3
   * - ``drain_read``
     - 48.7 / 152.4
     - 51.1 / 153.0
     - 51.9 / 153.2
     - 46.0 / 151.4
   * - ``drain_release``
     - 61.2 / 67.0
     - 57.9 / 66.3
     - 70.0 / 67.8
     - 59.5 / 64.4
   * - ``drain_row``
     - 59.2 / 160.6
     - 59.4 / 159.4
     - 57.2 / 161.6
     - 62.3 / 159.2
   * - ``row_data``
     - 91.7 / 119.7
     - 81.7 / 115.6
     - 86.8 / 114.3
     - 79.9 / 104.0
   * - ``rst_n``
     - 71.3 / 62.9
     - 70.5 / 62.9
     - 74.6 / 65.1
     - 72.2 / 62.9
   * - ``scan_in``
     - 48.0 / 75.1
     - 107.0 / 78.4
     - 48.0 / 73.6
     - 90.0 / 77.4
   * - ``scan_out``
     - 2028.7 / 87.8
     - 2113.4 / 113.1
     - 2029.7 / 88.0
     - 2129.6 / 102.1
   * - ``stat_conflict``
     - 67.0 / 61.6
     - 101.2 / 56.0
     - 60.5 / 56.0
     - 87.7 / 56.4
   * - ``tile_full``
     - 42.3 / 105.2
     - 67.2 / 90.8
     - 46.3 / 89.1
     - 65.5 / 97.3

