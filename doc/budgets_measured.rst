.. Written by scripts/budget_table.py from the flat boundary check of top run 6 with slice route 12.

.. list-table:: Top side / slice side in ps, func SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 165.0 / 153.7
     - 188.3 / 158.4
     - 196.8 / 159.5
     - 186.8 / 155.1
   * - ``book_credit``
     - 71.3 / 133.0
     - 150.6 / 123.7
     - 71.5 / 131.5
     - 127.3 / 149.5
   * - ``book_data``
     - 179.6 / 163.3
     - 181.5 / 174.1
     - 197.3 / 165.1
     - 194.4 / 163.1
   * - ``book_valid``
     - 127.0 / 130.9
     - 116.5 / 130.5
     - 130.1 / 129.5
     - 123.9 / 133.8
   * - ``code_credit``
     - 69.4 / 133.6
     - 159.3 / 151.4
     - 67.0 / 128.7
     - 121.7 / 140.4
   * - ``code_index``
     - 150.9 / 145.1
     - 204.2 / 162.5
     - 164.2 / 147.6
     - 226.0 / 159.6
   * - ``code_last``
     - 123.8 / 138.8
     - 173.9 / 149.4
     - 131.2 / 141.2
     - 172.7 / 148.3
   * - ``code_scale``
     - 181.5 / 157.3
     - 198.4 / 148.3
     - 190.9 / 156.4
     - 214.5 / 149.3
   * - ``code_set``
     - 132.9 / 137.8
     - 177.0 / 138.6
     - 132.6 / 137.4
     - 179.3 / 140.2
   * - ``code_valid``
     - 115.5 / 154.0
     - 106.8 / 156.8
     - 121.3 / 153.2
     - 110.2 / 154.6
   * - ``drain_buffer``
     - 114.8 / 255.1
     - 108.6 / 250.0
     - 91.0 / 251.1
     - 110.0 / 252.6
   * - ``drain_read``
     - 100.6 / 245.9
     - 94.0 / 249.6
     - 85.0 / 245.9
     - 108.7 / 245.9
   * - ``drain_release``
     - 152.2 / 143.6
     - 138.2 / 146.4
     - 169.0 / 147.4
     - 121.5 / 136.9
   * - ``drain_row``
     - 95.1 / 247.3
     - 108.1 / 250.3
     - 104.1 / 252.1
     - 108.9 / 252.2
   * - ``row_data``
     - 154.3 / 221.3
     - 129.4 / 216.7
     - 138.6 / 219.9
     - 151.1 / 212.8
   * - ``rst_n``
     - 153.4 / 121.6
     - 177.0 / 125.7
     - 166.1 / 125.7
     - 148.6 / 122.0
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
     - 157.2 / 114.7
     - 157.6 / 120.4
     - 66.3 / 135.3
     - 142.3 / 115.8
   * - ``tile_full``
     - 77.0 / 150.9
     - 121.2 / 150.5
     - 86.9 / 142.7
     - 120.9 / 160.4

.. list-table:: Top side / slice side in ps, func FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 75.1 / 75.2
     - 86.4 / 76.4
     - 91.8 / 76.6
     - 86.9 / 77.3
   * - ``book_credit``
     - 36.3 / 68.6
     - 91.6 / 64.4
     - 36.4 / 67.8
     - 74.8 / 77.6
   * - ``book_data``
     - 86.2 / 78.5
     - 100.9 / 82.2
     - 88.6 / 81.1
     - 95.3 / 79.9
   * - ``book_valid``
     - 58.9 / 67.1
     - 59.3 / 67.1
     - 61.1 / 66.5
     - 62.7 / 68.5
   * - ``code_credit``
     - 33.1 / 66.6
     - 85.6 / 74.9
     - 34.2 / 64.1
     - 74.5 / 69.8
   * - ``code_index``
     - 68.4 / 70.6
     - 135.1 / 85.2
     - 74.1 / 72.0
     - 125.3 / 79.9
   * - ``code_last``
     - 56.7 / 68.9
     - 80.7 / 72.8
     - 59.6 / 69.7
     - 80.3 / 72.5
   * - ``code_scale``
     - 83.8 / 74.1
     - 99.3 / 72.9
     - 88.0 / 73.7
     - 103.6 / 74.5
   * - ``code_set``
     - 60.7 / 68.3
     - 85.7 / 69.6
     - 60.3 / 68.2
     - 87.6 / 70.3
   * - ``code_valid``
     - 53.5 / 74.7
     - 54.5 / 76.2
     - 56.1 / 74.4
     - 56.7 / 75.3
   * - ``drain_buffer``
     - 59.2 / 159.6
     - 54.1 / 156.6
     - 49.3 / 157.4
     - 55.0 / 157.8
   * - ``drain_read``
     - 50.7 / 151.7
     - 47.1 / 153.6
     - 43.2 / 151.5
     - 50.3 / 151.3
   * - ``drain_release``
     - 68.7 / 70.8
     - 63.0 / 71.6
     - 76.6 / 72.0
     - 55.2 / 68.1
   * - ``drain_row``
     - 51.4 / 154.9
     - 53.3 / 155.8
     - 52.9 / 156.7
     - 53.6 / 156.7
   * - ``row_data``
     - 112.2 / 122.5
     - 62.2 / 111.6
     - 79.7 / 116.4
     - 73.4 / 115.3
   * - ``rst_n``
     - 69.4 / 59.5
     - 88.9 / 60.7
     - 75.3 / 61.1
     - 67.4 / 59.6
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
     - 77.2 / 58.9
     - 91.2 / 61.9
     - 32.5 / 69.4
     - 82.8 / 59.6
   * - ``tile_full``
     - 39.2 / 83.2
     - 72.6 / 81.6
     - 44.3 / 78.4
     - 69.2 / 87.4

.. list-table:: Top side / slice side in ps, shift SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 165.0 / 153.7
     - 188.3 / 158.4
     - 196.8 / 159.5
     - 186.8 / 155.1
   * - ``book_credit``
     - 71.3 / 133.0
     - 150.6 / 123.7
     - 71.5 / 131.5
     - 127.3 / 149.5
   * - ``book_data``
     - 179.6 / 163.3
     - 181.5 / 174.1
     - 197.3 / 165.1
     - 194.4 / 163.1
   * - ``book_valid``
     - 127.0 / 130.9
     - 116.5 / 130.5
     - 130.1 / 129.5
     - 123.9 / 133.8
   * - ``code_credit``
     - 69.4 / 133.6
     - 159.3 / 151.4
     - 67.0 / 128.7
     - 121.7 / 140.4
   * - ``code_index``
     - 150.9 / 145.1
     - 204.2 / 162.5
     - 164.2 / 147.6
     - 226.0 / 159.6
   * - ``code_last``
     - 123.8 / 138.8
     - 173.9 / 149.4
     - 131.2 / 141.2
     - 172.7 / 148.3
   * - ``code_scale``
     - 181.5 / 157.3
     - 198.4 / 148.3
     - 190.9 / 156.4
     - 214.5 / 149.3
   * - ``code_set``
     - 132.9 / 137.8
     - 177.0 / 138.6
     - 132.6 / 137.4
     - 179.3 / 140.2
   * - ``code_valid``
     - 115.5 / 154.0
     - 106.8 / 156.8
     - 121.3 / 153.2
     - 110.2 / 154.6
   * - ``drain_buffer``
     - 114.8 / 255.1
     - 108.6 / 250.0
     - 91.0 / 251.1
     - 110.0 / 252.6
   * - ``drain_read``
     - 100.6 / 245.9
     - 94.0 / 249.6
     - 85.0 / 245.9
     - 108.7 / 245.9
   * - ``drain_release``
     - 152.2 / 143.6
     - 138.2 / 146.4
     - 169.0 / 147.4
     - 121.5 / 136.9
   * - ``drain_row``
     - 95.1 / 247.3
     - 108.1 / 250.3
     - 104.1 / 252.1
     - 108.9 / 252.2
   * - ``row_data``
     - 154.3 / 221.3
     - 129.4 / 216.7
     - 138.6 / 219.9
     - 151.1 / 212.8
   * - ``rst_n``
     - 153.4 / 121.6
     - 177.0 / 125.7
     - 166.1 / 125.7
     - 148.6 / 122.0
   * - ``scan_in``
     - 109.0 / 150.8
     - 128.0 / 149.4
     - 106.0 / 147.8
     - 156.0 / 139.4
   * - ``scan_out``
     - 2068.8 / 154.8
     - 2240.9 / 185.8
     - 2070.9 / 160.3
     - 2195.8 / 194.9
   * - ``stat_conflict``
     - 157.2 / 114.7
     - 157.6 / 120.4
     - 66.3 / 135.3
     - 142.3 / 115.8
   * - ``tile_full``
     - 77.0 / 150.9
     - 121.2 / 150.5
     - 86.9 / 142.7
     - 120.9 / 160.4

.. list-table:: Top side / slice side in ps, shift FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 75.1 / 75.2
     - 86.4 / 76.4
     - 91.8 / 76.6
     - 86.9 / 77.3
   * - ``book_credit``
     - 36.3 / 68.6
     - 91.6 / 64.4
     - 36.4 / 67.8
     - 74.8 / 77.6
   * - ``book_data``
     - 86.2 / 78.5
     - 100.9 / 82.2
     - 88.6 / 81.1
     - 95.3 / 79.9
   * - ``book_valid``
     - 58.9 / 67.1
     - 59.3 / 67.1
     - 61.1 / 66.5
     - 62.7 / 68.5
   * - ``code_credit``
     - 33.1 / 66.6
     - 85.6 / 74.9
     - 34.2 / 64.1
     - 74.5 / 69.8
   * - ``code_index``
     - 68.4 / 70.6
     - 135.1 / 85.2
     - 74.1 / 72.0
     - 125.3 / 79.9
   * - ``code_last``
     - 56.7 / 68.9
     - 80.7 / 72.8
     - 59.6 / 69.7
     - 80.3 / 72.5
   * - ``code_scale``
     - 83.8 / 74.1
     - 99.3 / 72.9
     - 88.0 / 73.7
     - 103.6 / 74.5
   * - ``code_set``
     - 60.7 / 68.3
     - 85.7 / 69.6
     - 60.3 / 68.2
     - 87.6 / 70.3
   * - ``code_valid``
     - 53.5 / 74.7
     - 54.5 / 76.2
     - 56.1 / 74.4
     - 56.7 / 75.3
   * - ``drain_buffer``
     - 59.2 / 159.6
     - 54.1 / 156.6
     - 49.3 / 157.4
     - 55.0 / 157.8
   * - ``drain_read``
     - 50.7 / 151.7
     - 47.1 / 153.6
     - 43.2 / 151.5
     - 50.3 / 151.3
   * - ``drain_release``
     - 68.7 / 70.8
     - 63.0 / 71.6
     - 76.6 / 72.0
     - 55.2 / 68.1
   * - ``drain_row``
     - 51.4 / 154.9
     - 53.3 / 155.8
     - 52.9 / 156.7
     - 53.6 / 156.7
   * - ``row_data``
     - 112.2 / 122.5
     - 62.2 / 111.6
     - 79.7 / 116.4
     - 73.4 / 115.3
   * - ``rst_n``
     - 69.4 / 59.5
     - 88.9 / 60.7
     - 75.3 / 61.1
     - 67.4 / 59.6
   * - ``scan_in``
     - 58.0 / 70.3
     - 98.0 / 74.6
     - 56.0 / 69.3
     - 112.0 / 71.3
   * - ``scan_out``
     - 2028.9 / 89.6
     - 2148.0 / 121.0
     - 2029.6 / 90.1
     - 2112.1 / 112.3
   * - ``stat_conflict``
     - 77.2 / 58.9
     - 91.2 / 61.9
     - 32.5 / 69.4
     - 82.8 / 59.6
   * - ``tile_full``
     - 39.2 / 83.2
     - 72.6 / 81.6
     - 44.3 / 78.4
     - 69.2 / 87.4

