.. Written by scripts/budget_table.py from the flat boundary check of top run 5 with slice route 11.

.. list-table:: Top side / slice side in ps, func SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 157.7 / 149.2
     - 167.8 / 154.0
     - 194.1 / 149.9
     - 168.9 / 154.2
   * - ``book_credit``
     - 76.1 / 148.0
     - 141.5 / 144.9
     - 72.4 / 139.4
     - 145.8 / 138.7
   * - ``book_data``
     - 175.0 / 159.8
     - 198.0 / 160.5
     - 174.9 / 166.9
     - 188.1 / 161.3
   * - ``book_valid``
     - 119.3 / 131.4
     - 104.7 / 135.8
     - 109.1 / 132.0
     - 113.4 / 135.7
   * - ``code_credit``
     - 66.8 / 144.8
     - 150.4 / 171.8
     - 65.5 / 142.5
     - 134.0 / 167.6
   * - ``code_index``
     - 151.8 / 145.5
     - 223.3 / 158.1
     - 147.7 / 144.8
     - 230.6 / 162.5
   * - ``code_last``
     - 123.0 / 136.0
     - 160.6 / 140.2
     - 130.4 / 137.7
     - 160.5 / 140.2
   * - ``code_scale``
     - 186.7 / 145.5
     - 228.7 / 139.0
     - 185.6 / 145.9
     - 221.3 / 140.1
   * - ``code_set``
     - 137.3 / 130.6
     - 169.9 / 131.4
     - 140.1 / 129.0
     - 161.4 / 133.2
   * - ``code_valid``
     - 120.1 / 152.8
     - 114.4 / 156.7
     - 130.9 / 152.7
     - 103.8 / 154.7
   * - ``drain_buffer``
     - 94.6 / 240.0
     - 106.1 / 238.7
     - 104.9 / 240.8
     - 125.7 / 234.8
   * - ``drain_read``
     - 85.2 / 225.4
     - 92.8 / 226.5
     - 110.0 / 225.5
     - 94.1 / 225.6
   * - ``drain_release``
     - 139.8 / 135.2
     - 126.4 / 134.7
     - 166.7 / 140.2
     - 127.6 / 130.8
   * - ``drain_row``
     - 138.9 / 231.0
     - 116.0 / 230.8
     - 112.2 / 232.2
     - 115.2 / 233.8
   * - ``row_data``
     - 201.7 / 240.7
     - 145.2 / 231.0
     - 203.0 / 239.5
     - 52.9 / 224.1
   * - ``rst_n``
     - 128.8 / 132.4
     - 170.2 / 137.9
     - 133.7 / 138.4
     - 122.9 / 138.3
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
     - 142.3 / 148.3
     - 152.9 / 158.1
     - 66.0 / 139.5
     - 143.8 / 165.2
   * - ``tile_full``
     - 77.6 / 155.1
     - 106.8 / 172.4
     - 80.3 / 154.0
     - 133.1 / 174.0

.. list-table:: Top side / slice side in ps, func FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 76.3 / 72.6
     - 81.2 / 74.3
     - 90.0 / 72.9
     - 82.2 / 74.6
   * - ``book_credit``
     - 38.2 / 76.2
     - 84.6 / 75.1
     - 36.8 / 71.5
     - 86.4 / 71.4
   * - ``book_data``
     - 81.9 / 74.7
     - 117.7 / 78.0
     - 81.9 / 76.8
     - 101.0 / 76.9
   * - ``book_valid``
     - 55.2 / 67.9
     - 53.1 / 69.9
     - 54.4 / 68.2
     - 57.6 / 69.8
   * - ``code_credit``
     - 34.1 / 74.3
     - 85.2 / 90.6
     - 33.4 / 73.0
     - 73.7 / 87.3
   * - ``code_index``
     - 69.6 / 69.9
     - 123.9 / 80.2
     - 68.2 / 71.4
     - 124.6 / 83.9
   * - ``code_last``
     - 56.2 / 65.3
     - 77.6 / 67.2
     - 59.3 / 65.9
     - 77.0 / 67.3
   * - ``code_scale``
     - 86.8 / 71.3
     - 111.1 / 70.7
     - 86.1 / 70.6
     - 109.5 / 68.9
   * - ``code_set``
     - 62.7 / 61.7
     - 83.3 / 63.9
     - 63.8 / 61.2
     - 80.8 / 65.1
   * - ``code_valid``
     - 55.4 / 76.4
     - 58.1 / 78.3
     - 60.2 / 76.4
     - 52.0 / 77.5
   * - ``drain_buffer``
     - 51.4 / 149.7
     - 53.7 / 148.8
     - 53.2 / 149.9
     - 59.1 / 149.5
   * - ``drain_read``
     - 43.4 / 139.0
     - 46.4 / 139.5
     - 51.2 / 138.9
     - 46.7 / 138.9
   * - ``drain_release``
     - 64.1 / 66.8
     - 57.4 / 66.5
     - 75.3 / 68.6
     - 58.2 / 65.1
   * - ``drain_row``
     - 65.2 / 147.6
     - 58.4 / 145.4
     - 58.2 / 147.1
     - 60.0 / 146.7
   * - ``row_data``
     - 115.7 / 134.2
     - 66.3 / 125.8
     - 103.0 / 128.4
     - 25.7 / 118.3
   * - ``rst_n``
     - 58.5 / 62.0
     - 76.4 / 64.0
     - 60.6 / 64.1
     - 60.2 / 64.5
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
     - 68.4 / 75.7
     - 81.7 / 81.3
     - 33.2 / 70.9
     - 77.7 / 84.4
   * - ``tile_full``
     - 39.7 / 84.5
     - 61.3 / 91.6
     - 40.9 / 84.4
     - 70.0 / 93.2

.. list-table:: Top side / slice side in ps, shift SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 157.7 / 149.2
     - 167.8 / 154.0
     - 194.1 / 149.9
     - 168.9 / 154.2
   * - ``book_credit``
     - 76.1 / 148.0
     - 141.5 / 144.9
     - 72.4 / 139.4
     - 145.8 / 138.7
   * - ``book_data``
     - 175.0 / 159.8
     - 198.0 / 160.5
     - 174.9 / 166.9
     - 188.1 / 161.3
   * - ``book_valid``
     - 119.3 / 131.4
     - 104.7 / 135.8
     - 109.1 / 132.0
     - 113.4 / 135.7
   * - ``code_credit``
     - 66.8 / 144.8
     - 150.4 / 171.8
     - 65.5 / 142.5
     - 134.0 / 167.6
   * - ``code_index``
     - 151.8 / 145.5
     - 223.3 / 158.1
     - 147.7 / 144.8
     - 230.6 / 162.5
   * - ``code_last``
     - 123.0 / 136.0
     - 160.6 / 140.2
     - 130.4 / 137.7
     - 160.5 / 140.2
   * - ``code_scale``
     - 186.7 / 145.5
     - 228.7 / 139.0
     - 185.6 / 145.9
     - 221.3 / 140.1
   * - ``code_set``
     - 137.3 / 130.6
     - 169.9 / 131.4
     - 140.1 / 129.0
     - 161.4 / 133.2
   * - ``code_valid``
     - 120.1 / 152.8
     - 114.4 / 156.7
     - 130.9 / 152.7
     - 103.8 / 154.7
   * - ``drain_buffer``
     - 94.6 / 240.0
     - 106.1 / 238.7
     - 104.9 / 240.8
     - 125.7 / 234.8
   * - ``drain_read``
     - 85.2 / 225.4
     - 92.8 / 226.5
     - 110.0 / 225.5
     - 94.1 / 225.6
   * - ``drain_release``
     - 139.8 / 135.2
     - 126.4 / 134.7
     - 166.7 / 140.2
     - 127.6 / 130.8
   * - ``drain_row``
     - 138.9 / 231.0
     - 116.0 / 230.8
     - 112.2 / 232.2
     - 115.2 / 233.8
   * - ``row_data``
     - 201.7 / 240.7
     - 145.2 / 231.0
     - 203.0 / 239.5
     - 52.9 / 224.1
   * - ``rst_n``
     - 128.8 / 132.4
     - 170.2 / 137.9
     - 133.7 / 138.4
     - 122.9 / 138.3
   * - ``scan_in``
     - 108.0 / 150.8
     - 148.0 / 140.4
     - 105.0 / 157.8
     - 148.0 / 141.8
   * - ``scan_out``
     - 2052.3 / 161.2
     - 2162.3 / 194.2
     - 2051.5 / 162.6
     - 2160.4 / 189.6
   * - ``stat_conflict``
     - 142.3 / 148.3
     - 152.9 / 158.1
     - 66.0 / 139.5
     - 143.8 / 165.2
   * - ``tile_full``
     - 77.6 / 155.1
     - 106.8 / 172.4
     - 80.3 / 154.0
     - 133.1 / 174.0

.. list-table:: Top side / slice side in ps, shift FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 76.3 / 72.6
     - 81.2 / 74.3
     - 90.0 / 72.9
     - 82.2 / 74.6
   * - ``book_credit``
     - 38.2 / 76.2
     - 84.6 / 75.1
     - 36.8 / 71.5
     - 86.4 / 71.4
   * - ``book_data``
     - 81.9 / 74.7
     - 117.7 / 78.0
     - 81.9 / 76.8
     - 101.0 / 76.9
   * - ``book_valid``
     - 55.2 / 67.9
     - 53.1 / 69.9
     - 54.4 / 68.2
     - 57.6 / 69.8
   * - ``code_credit``
     - 34.1 / 74.3
     - 85.2 / 90.6
     - 33.4 / 73.0
     - 73.7 / 87.3
   * - ``code_index``
     - 69.6 / 69.9
     - 123.9 / 80.2
     - 68.2 / 71.4
     - 124.6 / 83.9
   * - ``code_last``
     - 56.2 / 65.3
     - 77.6 / 67.2
     - 59.3 / 65.9
     - 77.0 / 67.3
   * - ``code_scale``
     - 86.8 / 71.3
     - 111.1 / 70.7
     - 86.1 / 70.6
     - 109.5 / 68.9
   * - ``code_set``
     - 62.7 / 61.7
     - 83.3 / 63.9
     - 63.8 / 61.2
     - 80.8 / 65.1
   * - ``code_valid``
     - 55.4 / 76.4
     - 58.1 / 78.3
     - 60.2 / 76.4
     - 52.0 / 77.5
   * - ``drain_buffer``
     - 51.4 / 149.7
     - 53.7 / 148.8
     - 53.2 / 149.9
     - 59.1 / 149.5
   * - ``drain_read``
     - 43.4 / 139.0
     - 46.4 / 139.5
     - 51.2 / 138.9
     - 46.7 / 138.9
   * - ``drain_release``
     - 64.1 / 66.8
     - 57.4 / 66.5
     - 75.3 / 68.6
     - 58.2 / 65.1
   * - ``drain_row``
     - 65.2 / 147.6
     - 58.4 / 145.4
     - 58.2 / 147.1
     - 60.0 / 146.7
   * - ``row_data``
     - 115.7 / 134.2
     - 66.3 / 125.8
     - 103.0 / 128.4
     - 25.7 / 118.3
   * - ``rst_n``
     - 58.5 / 62.0
     - 76.4 / 64.0
     - 60.6 / 64.1
     - 60.2 / 64.5
   * - ``scan_in``
     - 56.0 / 73.5
     - 120.0 / 77.2
     - 56.0 / 74.6
     - 109.0 / 76.2
   * - ``scan_out``
     - 2025.0 / 92.4
     - 2100.2 / 116.0
     - 2025.1 / 93.0
     - 2097.7 / 117.9
   * - ``stat_conflict``
     - 68.4 / 75.7
     - 81.7 / 81.3
     - 33.2 / 70.9
     - 77.7 / 84.4
   * - ``tile_full``
     - 39.7 / 84.5
     - 61.3 / 91.6
     - 40.9 / 84.4
     - 70.0 / 93.2

