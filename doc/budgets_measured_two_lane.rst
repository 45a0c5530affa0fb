.. Written by scripts/budget_table.py from the flat boundary check of two-lane closure layouts: slice trial 8 route and the top ECO with buffered row outputs.

.. list-table:: Top side / slice side in ps, func SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 172.8 / 165.6
     - 185.3 / 165.9
     - 165.7 / 164.5
     - 175.3 / 162.6
   * - ``book_credit``
     - 81.0 / 159.9
     - 176.8 / 126.9
     - 74.5 / 146.8
     - 155.2 / 145.3
   * - ``book_data``
     - 180.2 / 175.5
     - 189.2 / 173.8
     - 173.5 / 176.6
     - 190.1 / 174.3
   * - ``book_valid``
     - 136.6 / 173.3
     - 141.1 / 174.9
     - 135.1 / 172.4
     - 128.6 / 176.3
   * - ``code_credit``
     - 68.3 / 143.8
     - 128.6 / 147.2
     - 64.7 / 136.0
     - 133.2 / 159.0
   * - ``code_index``
     - 202.4 / 172.9
     - 215.7 / 175.5
     - 155.2 / 169.5
     - 202.0 / 175.8
   * - ``code_last``
     - 125.4 / 159.8
     - 179.3 / 160.8
     - 133.2 / 160.6
     - 176.1 / 162.6
   * - ``code_scale``
     - 184.6 / 171.8
     - 183.4 / 169.2
     - 169.6 / 172.8
     - 178.3 / 171.5
   * - ``code_set``
     - 124.6 / 156.8
     - 170.1 / 158.3
     - 128.5 / 161.0
     - 163.9 / 159.1
   * - ``code_valid``
     - 132.7 / 179.5
     - 153.4 / 175.8
     - 130.2 / 176.2
     - 140.8 / 181.3
   * - ``drain_buffer``
     - 143.9 / 146.0
     - 185.4 / 150.1
     - 143.5 / 146.1
     - 185.2 / 150.1
   * - ``drain_read``
     - 237.9 / 138.9
     - 272.3 / 139.6
     - 237.6 / 138.9
     - 271.5 / 139.3
   * - ``drain_release``
     - 184.1 / 143.8
     - 141.5 / 143.1
     - 180.4 / 144.5
     - 153.1 / 143.1
   * - ``drain_row``
     - 210.5 / 154.0
     - 217.2 / 151.1
     - 210.5 / 154.0
     - 216.7 / 151.0
   * - ``row_data``
     - 155.0 / 256.5
     - 80.6 / 192.0
     - 146.0 / 234.4
     - 77.6 / 201.5
   * - ``rst_n``
     - 124.2 / 122.4
     - 159.2 / 126.2
     - 144.0 / 127.6
     - 128.8 / 122.7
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
     - 156.2 / 146.4
     - 120.2 / 144.4
     - 55.6 / 136.6
     - 170.0 / 147.6
   * - ``tile_full``
     - 85.0 / 147.5
     - 142.4 / 150.4
     - 86.5 / 148.9
     - 173.6 / 157.3

.. list-table:: Top side / slice side in ps, func FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 78.1 / 87.9
     - 91.7 / 87.9
     - 75.0 / 87.7
     - 85.2 / 87.6
   * - ``book_credit``
     - 39.9 / 83.7
     - 113.6 / 66.6
     - 37.4 / 77.0
     - 98.2 / 76.2
   * - ``book_data``
     - 81.8 / 96.3
     - 91.3 / 96.2
     - 79.6 / 96.6
     - 89.9 / 96.3
   * - ``book_valid``
     - 63.7 / 92.6
     - 66.7 / 93.3
     - 62.5 / 92.0
     - 64.8 / 93.9
   * - ``code_credit``
     - 34.9 / 79.5
     - 69.0 / 81.6
     - 33.0 / 75.0
     - 69.0 / 88.8
   * - ``code_index``
     - 93.8 / 94.2
     - 128.9 / 98.6
     - 70.4 / 93.0
     - 121.1 / 96.9
   * - ``code_last``
     - 56.9 / 89.1
     - 96.9 / 91.0
     - 60.1 / 89.5
     - 93.7 / 92.3
   * - ``code_scale``
     - 86.5 / 93.7
     - 100.9 / 93.5
     - 76.6 / 94.6
     - 96.3 / 94.3
   * - ``code_set``
     - 57.1 / 87.4
     - 93.9 / 88.4
     - 62.8 / 88.0
     - 87.4 / 89.9
   * - ``code_valid``
     - 66.1 / 98.7
     - 70.9 / 96.9
     - 59.2 / 97.0
     - 65.8 / 99.2
   * - ``drain_buffer``
     - 83.8 / 84.6
     - 115.9 / 85.0
     - 83.5 / 84.5
     - 115.8 / 85.0
   * - ``drain_read``
     - 140.0 / 82.8
     - 164.2 / 80.3
     - 139.7 / 82.7
     - 163.7 / 80.2
   * - ``drain_release``
     - 84.3 / 77.8
     - 64.1 / 77.4
     - 82.0 / 78.0
     - 69.4 / 77.5
   * - ``drain_row``
     - 114.0 / 86.9
     - 136.8 / 83.8
     - 113.9 / 86.9
     - 136.2 / 83.7
   * - ``row_data``
     - 83.8 / 145.8
     - 40.6 / 100.1
     - 69.8 / 124.6
     - 37.9 / 99.6
   * - ``rst_n``
     - 56.7 / 71.6
     - 71.5 / 74.1
     - 65.7 / 72.2
     - 58.3 / 71.8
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
     - 80.8 / 77.0
     - 74.4 / 75.5
     - 29.3 / 71.2
     - 101.3 / 76.1
   * - ``tile_full``
     - 42.9 / 80.6
     - 86.4 / 82.2
     - 43.5 / 81.3
     - 102.4 / 85.4

.. list-table:: Top side / slice side in ps, shift SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 172.8 / 165.6
     - 185.3 / 165.9
     - 165.7 / 164.5
     - 175.3 / 162.6
   * - ``book_credit``
     - 81.0 / 159.9
     - 176.8 / 126.9
     - 74.5 / 146.8
     - 155.2 / 145.3
   * - ``book_data``
     - 180.2 / 175.5
     - 189.2 / 173.8
     - 173.5 / 176.6
     - 190.1 / 174.3
   * - ``book_valid``
     - 136.6 / 173.3
     - 141.1 / 174.9
     - 135.1 / 172.4
     - 128.6 / 176.3
   * - ``code_credit``
     - 68.3 / 143.8
     - 128.6 / 147.2
     - 64.7 / 136.0
     - 133.2 / 159.0
   * - ``code_index``
     - 202.4 / 172.9
     - 215.7 / 175.5
     - 155.2 / 169.5
     - 202.0 / 175.8
   * - ``code_last``
     - 125.4 / 159.8
     - 179.3 / 160.8
     - 133.2 / 160.6
     - 176.1 / 162.6
   * - ``code_scale``
     - 184.6 / 171.8
     - 183.4 / 169.2
     - 169.6 / 172.8
     - 178.3 / 171.5
   * - ``code_set``
     - 124.6 / 156.8
     - 170.1 / 158.3
     - 128.5 / 161.0
     - 163.9 / 159.1
   * - ``code_valid``
     - 132.7 / 179.5
     - 153.4 / 175.8
     - 130.2 / 176.2
     - 140.8 / 181.3
   * - ``drain_buffer``
     - 143.9 / 146.0
     - 185.4 / 150.1
     - 143.5 / 146.1
     - 185.2 / 150.1
   * - ``drain_read``
     - 237.9 / 138.9
     - 272.3 / 139.6
     - 237.6 / 138.9
     - 271.5 / 139.3
   * - ``drain_release``
     - 184.1 / 143.8
     - 141.5 / 143.1
     - 180.4 / 144.5
     - 153.1 / 143.1
   * - ``drain_row``
     - 210.5 / 154.0
     - 217.2 / 151.1
     - 210.5 / 154.0
     - 216.7 / 151.0
   * - ``row_data``
     - 155.0 / 256.5
     - 80.6 / 192.0
     - 146.0 / 234.4
     - 77.6 / 201.5
   * - ``rst_n``
     - 124.2 / 122.4
     - 159.2 / 126.2
     - 144.0 / 127.6
     - 128.8 / 122.7
   * - ``scan_in``
     - 121.0 / 142.5
     - 150.0 / 142.0
     - 125.0 / 136.7
     - 163.0 / 140.0
   * - ``scan_out``
     - 2038.3 / 157.3
     - 2190.7 / 194.2
     - 2040.2 / 157.2
     - 2177.9 / 193.2
   * - ``stat_conflict``
     - 156.2 / 146.4
     - 120.2 / 144.4
     - 55.6 / 136.6
     - 170.0 / 147.6
   * - ``tile_full``
     - 85.0 / 147.5
     - 142.4 / 150.4
     - 86.5 / 148.9
     - 173.6 / 157.3

.. list-table:: Top side / slice side in ps, shift FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 78.1 / 87.9
     - 91.7 / 87.9
     - 75.0 / 87.7
     - 85.2 / 87.6
   * - ``book_credit``
     - 39.9 / 83.7
     - 113.6 / 66.6
     - 37.4 / 77.0
     - 98.2 / 76.2
   * - ``book_data``
     - 81.8 / 96.3
     - 91.3 / 96.2
     - 79.6 / 96.6
     - 89.9 / 96.3
   * - ``book_valid``
     - 63.7 / 92.6
     - 66.7 / 93.3
     - 62.5 / 92.0
     - 64.8 / 93.9
   * - ``code_credit``
     - 34.9 / 79.5
     - 69.0 / 81.6
     - 33.0 / 75.0
     - 69.0 / 88.8
   * - ``code_index``
     - 93.8 / 94.2
     - 128.9 / 98.6
     - 70.4 / 93.0
     - 121.1 / 96.9
   * - ``code_last``
     - 56.9 / 89.1
     - 96.9 / 91.0
     - 60.1 / 89.5
     - 93.7 / 92.3
   * - ``code_scale``
     - 86.5 / 93.7
     - 100.9 / 93.5
     - 76.6 / 94.6
     - 96.3 / 94.3
   * - ``code_set``
     - 57.1 / 87.4
     - 93.9 / 88.4
     - 62.8 / 88.0
     - 87.4 / 89.9
   * - ``code_valid``
     - 66.1 / 98.7
     - 70.9 / 96.9
     - 59.2 / 97.0
     - 65.8 / 99.2
   * - ``drain_buffer``
     - 83.8 / 84.6
     - 115.9 / 85.0
     - 83.5 / 84.5
     - 115.8 / 85.0
   * - ``drain_read``
     - 140.0 / 82.8
     - 164.2 / 80.3
     - 139.7 / 82.7
     - 163.7 / 80.2
   * - ``drain_release``
     - 84.3 / 77.8
     - 64.1 / 77.4
     - 82.0 / 78.0
     - 69.4 / 77.5
   * - ``drain_row``
     - 114.0 / 86.9
     - 136.8 / 83.8
     - 113.9 / 86.9
     - 136.2 / 83.7
   * - ``row_data``
     - 83.8 / 145.8
     - 40.6 / 100.1
     - 69.8 / 124.6
     - 37.9 / 99.6
   * - ``rst_n``
     - 56.7 / 71.6
     - 71.5 / 74.1
     - 65.7 / 72.2
     - 58.3 / 71.8
   * - ``scan_in``
     - 64.0 / 84.0
     - 105.0 / 82.0
     - 66.0 / 79.0
     - 113.0 / 83.4
   * - ``scan_out``
     - 2020.0 / 98.7
     - 2115.9 / 125.0
     - 2020.9 / 98.6
     - 2112.9 / 108.9
   * - ``stat_conflict``
     - 80.8 / 77.0
     - 74.4 / 75.5
     - 29.3 / 71.2
     - 101.3 / 76.1
   * - ``tile_full``
     - 42.9 / 80.6
     - 86.4 / 82.2
     - 43.5 / 81.3
     - 102.4 / 85.4

