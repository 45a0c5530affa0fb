.. Written by scripts/budget_table.py from the flat boundary check of top run 7 with slice route 13.

.. list-table:: Top side / slice side in ps, func SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 162.1 / 160.5
     - 160.3 / 167.5
     - 168.9 / 164.4
     - 159.4 / 169.4
   * - ``book_credit``
     - 144.6 / 115.6
     - 168.2 / 122.9
     - 124.9 / 116.4
     - 170.2 / 117.7
   * - ``book_data``
     - 176.0 / 174.6
     - 192.2 / 176.5
     - 186.7 / 173.2
     - 195.2 / 172.7
   * - ``book_valid``
     - 124.8 / 127.4
     - 107.1 / 130.6
     - 123.0 / 128.0
     - 115.7 / 129.0
   * - ``code_credit``
     - 63.7 / 115.7
     - 107.5 / 130.2
     - 61.4 / 112.4
     - 107.3 / 142.4
   * - ``code_index``
     - 161.0 / 148.9
     - 223.5 / 155.6
     - 154.8 / 146.0
     - 218.0 / 152.0
   * - ``code_last``
     - 128.5 / 125.7
     - 159.7 / 128.5
     - 140.9 / 126.7
     - 166.5 / 129.5
   * - ``code_scale``
     - 182.8 / 154.2
     - 218.1 / 146.8
     - 193.7 / 155.2
     - 215.0 / 147.4
   * - ``code_set``
     - 135.0 / 139.7
     - 165.9 / 140.4
     - 161.5 / 145.5
     - 171.5 / 144.1
   * - ``code_valid``
     - 119.3 / 197.9
     - 115.1 / 200.6
     - 123.9 / 197.8
     - 100.2 / 200.1
   * - ``drain_buffer``
     - 106.3 / 254.2
     - 120.1 / 248.9
     - 97.9 / 250.9
     - 89.9 / 255.3
   * - ``drain_read``
     - 99.5 / 232.1
     - 93.8 / 234.4
     - 84.7 / 234.4
     - 84.0 / 231.3
   * - ``drain_release``
     - 142.1 / 141.4
     - 127.0 / 140.7
     - 132.5 / 141.0
     - 128.5 / 134.8
   * - ``drain_row``
     - 123.0 / 241.1
     - 131.6 / 247.1
     - 112.1 / 247.5
     - 128.2 / 243.4
   * - ``row_data``
     - 157.3 / 222.7
     - 147.3 / 230.6
     - 153.1 / 226.5
     - 137.5 / 217.1
   * - ``rst_n``
     - 129.1 / 116.2
     - 151.4 / 119.3
     - 135.4 / 117.7
     - 134.2 / 118.6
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
     - 84.4 / 118.3
     - 123.4 / 112.5
     - 49.2 / 96.1
     - 93.1 / 115.5
   * - ``tile_full``
     - 70.1 / 148.2
     - 104.0 / 156.6
     - 99.9 / 137.3
     - 114.9 / 154.4

.. list-table:: Top side / slice side in ps, func FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 75.1 / 76.4
     - 75.6 / 77.9
     - 77.8 / 78.9
     - 75.9 / 79.2
   * - ``book_credit``
     - 66.2 / 58.1
     - 103.3 / 62.1
     - 59.4 / 58.5
     - 100.1 / 59.7
   * - ``book_data``
     - 81.5 / 82.6
     - 118.4 / 82.7
     - 88.0 / 83.7
     - 117.2 / 81.0
   * - ``book_valid``
     - 57.3 / 64.6
     - 53.3 / 67.0
     - 56.3 / 64.9
     - 57.8 / 65.6
   * - ``code_credit``
     - 31.6 / 63.4
     - 61.3 / 73.3
     - 30.3 / 61.5
     - 62.3 / 81.1
   * - ``code_index``
     - 71.9 / 72.9
     - 121.6 / 79.9
     - 69.6 / 70.6
     - 132.7 / 75.9
   * - ``code_last``
     - 57.9 / 63.1
     - 75.9 / 66.0
     - 62.9 / 63.7
     - 79.2 / 66.8
   * - ``code_scale``
     - 84.2 / 73.6
     - 107.0 / 71.3
     - 90.1 / 74.0
     - 109.1 / 71.6
   * - ``code_set``
     - 61.3 / 67.3
     - 79.8 / 69.1
     - 76.2 / 67.4
     - 82.3 / 69.9
   * - ``code_valid``
     - 54.6 / 96.7
     - 58.0 / 97.9
     - 56.6 / 96.6
     - 54.5 / 97.8
   * - ``drain_buffer``
     - 53.7 / 156.7
     - 56.4 / 154.7
     - 50.4 / 155.7
     - 46.3 / 157.2
   * - ``drain_read``
     - 49.8 / 147.7
     - 46.7 / 148.8
     - 45.0 / 148.9
     - 42.3 / 147.3
   * - ``drain_release``
     - 63.6 / 66.4
     - 57.2 / 66.2
     - 60.1 / 66.3
     - 57.9 / 63.9
   * - ``drain_row``
     - 58.0 / 154.4
     - 60.3 / 155.2
     - 55.3 / 155.8
     - 61.0 / 157.3
   * - ``row_data``
     - 90.4 / 123.4
     - 79.7 / 113.8
     - 85.4 / 118.8
     - 70.6 / 111.6
   * - ``rst_n``
     - 58.8 / 62.9
     - 68.4 / 64.2
     - 61.4 / 63.5
     - 61.1 / 63.9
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
     - 43.5 / 68.3
     - 68.7 / 62.7
     - 26.7 / 53.1
     - 55.5 / 65.6
   * - ``tile_full``
     - 37.5 / 81.1
     - 59.9 / 86.6
     - 50.3 / 74.4
     - 65.4 / 90.5

.. list-table:: Top side / slice side in ps, shift SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 162.1 / 160.5
     - 160.3 / 167.5
     - 168.9 / 164.4
     - 159.4 / 169.4
   * - ``book_credit``
     - 144.6 / 115.6
     - 168.2 / 122.9
     - 124.9 / 116.4
     - 170.2 / 117.7
   * - ``book_data``
     - 176.0 / 174.6
     - 192.2 / 176.5
     - 186.7 / 173.2
     - 195.2 / 172.7
   * - ``book_valid``
     - 124.8 / 127.4
     - 107.1 / 130.6
     - 123.0 / 128.0
     - 115.7 / 129.0
   * - ``code_credit``
     - 63.7 / 115.7
     - 107.5 / 130.2
     - 61.4 / 112.4
     - 107.3 / 142.4
   * - ``code_index``
     - 161.0 / 148.9
     - 223.5 / 155.6
     - 154.8 / 146.0
     - 218.0 / 152.0
   * - ``code_last``
     - 128.5 / 125.7
     - 159.7 / 128.5
     - 140.9 / 126.7
     - 166.5 / 129.5
   * - ``code_scale``
     - 182.8 / 154.2
     - 218.1 / 146.8
     - 193.7 / 155.2
     - 215.0 / 147.4
   * - ``code_set``
     - 135.0 / 139.7
     - 165.9 / 140.4
     - 161.5 / 145.5
     - 171.5 / 144.1
   * - ``code_valid``
     - 119.3 / 197.9
     - 115.1 / 200.6
     - 123.9 / 197.8
     - 100.2 / 200.1
   * - ``drain_buffer``
     - 106.3 / 254.2
     - 120.1 / 248.9
     - 97.9 / 250.9
     - 89.9 / 255.3
   * - ``drain_read``
     - 99.5 / 232.1
     - 93.8 / 234.4
     - 84.7 / 234.4
     - 84.0 / 231.3
   * - ``drain_release``
     - 142.1 / 141.4
     - 127.0 / 140.7
     - 132.5 / 141.0
     - 128.5 / 134.8
   * - ``drain_row``
     - 123.0 / 241.1
     - 131.6 / 247.1
     - 112.1 / 247.5
     - 128.2 / 243.4
   * - ``row_data``
     - 157.3 / 222.7
     - 147.3 / 230.6
     - 153.1 / 226.5
     - 137.5 / 217.1
   * - ``rst_n``
     - 129.1 / 116.2
     - 151.4 / 119.3
     - 135.4 / 117.7
     - 134.2 / 118.6
   * - ``scan_in``
     - 138.0 / 163.8
     - 163.0 / 154.4
     - 134.0 / 147.4
     - 172.0 / 155.3
   * - ``scan_out``
     - 2052.1 / 150.2
     - 2162.5 / 173.9
     - 2049.4 / 150.2
     - 2167.3 / 186.2
   * - ``stat_conflict``
     - 84.4 / 118.3
     - 123.4 / 112.5
     - 49.2 / 96.1
     - 93.1 / 115.5
   * - ``tile_full``
     - 70.1 / 148.2
     - 104.0 / 156.6
     - 99.9 / 137.3
     - 114.9 / 154.4

.. list-table:: Top side / slice side in ps, shift FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 75.1 / 76.4
     - 75.6 / 77.9
     - 77.8 / 78.9
     - 75.9 / 79.2
   * - ``book_credit``
     - 66.2 / 58.1
     - 103.3 / 62.1
     - 59.4 / 58.5
     - 100.1 / 59.7
   * - ``book_data``
     - 81.5 / 82.6
     - 118.4 / 82.7
     - 88.0 / 83.7
     - 117.2 / 81.0
   * - ``book_valid``
     - 57.3 / 64.6
     - 53.3 / 67.0
     - 56.3 / 64.9
     - 57.8 / 65.6
   * - ``code_credit``
     - 31.6 / 63.4
     - 61.3 / 73.3
     - 30.3 / 61.5
     - 62.3 / 81.1
   * - ``code_index``
     - 71.9 / 72.9
     - 121.6 / 79.9
     - 69.6 / 70.6
     - 132.7 / 75.9
   * - ``code_last``
     - 57.9 / 63.1
     - 75.9 / 66.0
     - 62.9 / 63.7
     - 79.2 / 66.8
   * - ``code_scale``
     - 84.2 / 73.6
     - 107.0 / 71.3
     - 90.1 / 74.0
     - 109.1 / 71.6
   * - ``code_set``
     - 61.3 / 67.3
     - 79.8 / 69.1
     - 76.2 / 67.4
     - 82.3 / 69.9
   * - ``code_valid``
     - 54.6 / 96.7
     - 58.0 / 97.9
     - 56.6 / 96.6
     - 54.5 / 97.8
   * - ``drain_buffer``
     - 53.7 / 156.7
     - 56.4 / 154.7
     - 50.4 / 155.7
     - 46.3 / 157.2
   * - ``drain_read``
     - 49.8 / 147.7
     - 46.7 / 148.8
     - 45.0 / 148.9
     - 42.3 / 147.3
   * - ``drain_release``
     - 63.6 / 66.4
     - 57.2 / 66.2
     - 60.1 / 66.3
     - 57.9 / 63.9
   * - ``drain_row``
     - 58.0 / 154.4
     - 60.3 / 155.2
     - 55.3 / 155.8
     - 61.0 / 157.3
   * - ``row_data``
     - 90.4 / 123.4
     - 79.7 / 113.8
     - 85.4 / 118.8
     - 70.6 / 111.6
   * - ``rst_n``
     - 58.8 / 62.9
     - 68.4 / 64.2
     - 61.4 / 63.5
     - 61.1 / 63.9
   * - ``scan_in``
     - 71.0 / 82.9
     - 110.0 / 79.4
     - 68.0 / 73.9
     - 113.0 / 85.9
   * - ``scan_out``
     - 2023.9 / 92.9
     - 2101.5 / 109.5
     - 2023.9 / 92.8
     - 2104.9 / 120.7
   * - ``stat_conflict``
     - 43.5 / 68.3
     - 68.7 / 62.7
     - 26.7 / 53.1
     - 55.5 / 65.6
   * - ``tile_full``
     - 37.5 / 81.1
     - 59.9 / 86.6
     - 50.3 / 74.4
     - 65.4 / 90.5

