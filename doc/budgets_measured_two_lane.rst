.. Written by scripts/budget_table.py from the flat boundary check of two-lane layouts built at commit 3eda362 (top GDS bc5b4b6f..., slice GDS 5a5910c8...).

.. list-table:: Top side / slice side in ps, func SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 160.9 / 171.4
     - 179.5 / 168.8
     - 171.0 / 166.9
     - 184.1 / 170.6
   * - ``book_credit``
     - 78.7 / 145.4
     - 171.3 / 123.5
     - 78.1 / 136.5
     - 152.6 / 128.9
   * - ``book_data``
     - 175.1 / 175.7
     - 172.9 / 174.0
     - 179.9 / 174.4
     - 190.4 / 174.4
   * - ``book_valid``
     - 130.8 / 178.6
     - 128.1 / 179.0
     - 119.6 / 179.2
     - 129.1 / 179.9
   * - ``code_credit``
     - 72.0 / 132.6
     - 168.4 / 131.3
     - 68.7 / 125.7
     - 135.9 / 140.4
   * - ``code_index``
     - 153.4 / 177.6
     - 211.8 / 183.5
     - 153.6 / 177.1
     - 205.4 / 183.7
   * - ``code_last``
     - 129.6 / 163.7
     - 157.7 / 168.5
     - 135.1 / 165.2
     - 178.9 / 165.6
   * - ``code_scale``
     - 176.1 / 180.0
     - 180.1 / 179.9
     - 174.7 / 181.7
     - 197.5 / 182.5
   * - ``code_set``
     - 133.3 / 166.0
     - 153.4 / 168.2
     - 135.7 / 164.3
     - 177.4 / 164.5
   * - ``code_valid``
     - 92.0 / 176.2
     - 124.8 / 181.4
     - 121.8 / 170.8
     - 107.1 / 169.3
   * - ``drain_buffer``
     - 131.8 / 133.4
     - 179.5 / 134.4
     - 130.9 / 133.2
     - 179.0 / 134.3
   * - ``drain_read``
     - 242.3 / 131.0
     - 276.7 / 129.5
     - 239.5 / 130.2
     - 275.5 / 129.0
   * - ``drain_release``
     - 180.1 / 131.8
     - 147.4 / 132.9
     - 155.7 / 131.9
     - 130.2 / 132.0
   * - ``drain_row``
     - 162.7 / 140.7
     - 221.7 / 135.2
     - 162.1 / 140.5
     - 221.0 / 135.1
   * - ``row_data``
     - 144.9 / 253.4
     - 41.7 / 187.4
     - 127.3 / 247.7
     - 44.7 / 187.0
   * - ``rst_n``
     - 155.3 / 126.1
     - 163.8 / 127.0
     - 186.1 / 126.5
     - 152.7 / 126.6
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
     - 141.8 / 137.5
     - 153.2 / 125.0
     - 58.3 / 125.3
     - 140.8 / 131.3
   * - ``tile_full``
     - 72.4 / 145.0
     - 134.5 / 150.2
     - 78.5 / 142.9
     - 130.6 / 158.8

.. list-table:: Top side / slice side in ps, func FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 73.0 / 87.5
     - 89.6 / 86.5
     - 77.9 / 87.5
     - 94.3 / 87.8
   * - ``book_credit``
     - 37.7 / 77.6
     - 110.6 / 65.4
     - 37.6 / 72.2
     - 94.9 / 68.6
   * - ``book_data``
     - 78.4 / 94.2
     - 99.2 / 94.4
     - 82.8 / 94.4
     - 103.9 / 94.5
   * - ``book_valid``
     - 61.5 / 95.1
     - 61.0 / 95.5
     - 55.2 / 95.3
     - 61.4 / 95.8
   * - ``code_credit``
     - 35.6 / 69.0
     - 89.2 / 68.3
     - 34.2 / 65.0
     - 75.0 / 73.7
   * - ``code_index``
     - 70.1 / 96.7
     - 125.9 / 100.7
     - 70.3 / 96.6
     - 121.9 / 102.5
   * - ``code_last``
     - 58.7 / 90.6
     - 90.2 / 93.6
     - 61.0 / 91.5
     - 96.8 / 93.4
   * - ``code_scale``
     - 83.5 / 97.2
     - 98.4 / 97.9
     - 78.9 / 98.3
     - 105.7 / 100.0
   * - ``code_set``
     - 64.3 / 90.7
     - 89.0 / 91.6
     - 62.0 / 90.5
     - 95.8 / 90.9
   * - ``code_valid``
     - 47.8 / 95.5
     - 62.9 / 98.2
     - 56.5 / 94.9
     - 55.5 / 94.3
   * - ``drain_buffer``
     - 80.2 / 75.2
     - 116.7 / 76.5
     - 79.3 / 74.9
     - 116.2 / 76.3
   * - ``drain_read``
     - 137.6 / 72.5
     - 167.7 / 71.9
     - 136.1 / 72.2
     - 166.9 / 71.8
   * - ``drain_release``
     - 82.2 / 72.2
     - 67.1 / 72.5
     - 72.6 / 72.4
     - 59.3 / 72.2
   * - ``drain_row``
     - 93.1 / 80.3
     - 140.2 / 76.5
     - 92.5 / 80.1
     - 139.8 / 76.3
   * - ``row_data``
     - 87.5 / 146.6
     - 20.0 / 94.6
     - 62.6 / 133.9
     - 21.7 / 94.4
   * - ``rst_n``
     - 68.8 / 71.6
     - 72.6 / 72.6
     - 82.5 / 72.2
     - 68.0 / 72.1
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
     - 75.2 / 72.3
     - 94.1 / 64.8
     - 30.7 / 65.2
     - 86.5 / 68.3
   * - ``tile_full``
     - 37.9 / 77.2
     - 80.0 / 80.2
     - 40.6 / 76.5
     - 77.3 / 85.2

.. list-table:: Top side / slice side in ps, shift SS (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 160.9 / 171.4
     - 179.5 / 168.8
     - 171.0 / 166.9
     - 184.1 / 170.6
   * - ``book_credit``
     - 78.7 / 145.4
     - 171.3 / 123.5
     - 78.1 / 136.5
     - 152.6 / 128.9
   * - ``book_data``
     - 175.1 / 175.7
     - 172.9 / 174.0
     - 179.9 / 174.4
     - 190.4 / 174.4
   * - ``book_valid``
     - 130.8 / 178.6
     - 128.1 / 179.0
     - 119.6 / 179.2
     - 129.1 / 179.9
   * - ``code_credit``
     - 72.0 / 132.6
     - 168.4 / 131.3
     - 68.7 / 125.7
     - 135.9 / 140.4
   * - ``code_index``
     - 153.4 / 177.6
     - 211.8 / 183.5
     - 153.6 / 177.1
     - 205.4 / 183.7
   * - ``code_last``
     - 129.6 / 163.7
     - 157.7 / 168.5
     - 135.1 / 165.2
     - 178.9 / 165.6
   * - ``code_scale``
     - 176.1 / 180.0
     - 180.1 / 179.9
     - 174.7 / 181.7
     - 197.5 / 182.5
   * - ``code_set``
     - 133.3 / 166.0
     - 153.4 / 168.2
     - 135.7 / 164.3
     - 177.4 / 164.5
   * - ``code_valid``
     - 92.0 / 176.2
     - 124.8 / 181.4
     - 121.8 / 170.8
     - 107.1 / 169.3
   * - ``drain_buffer``
     - 131.8 / 133.4
     - 179.5 / 134.4
     - 130.9 / 133.2
     - 179.0 / 134.3
   * - ``drain_read``
     - 242.3 / 131.0
     - 276.7 / 129.5
     - 239.5 / 130.2
     - 275.5 / 129.0
   * - ``drain_release``
     - 180.1 / 131.8
     - 147.4 / 132.9
     - 155.7 / 131.9
     - 130.2 / 132.0
   * - ``drain_row``
     - 162.7 / 140.7
     - 221.7 / 135.2
     - 162.1 / 140.5
     - 221.0 / 135.1
   * - ``row_data``
     - 144.9 / 253.4
     - 41.7 / 187.4
     - 127.3 / 247.7
     - 44.7 / 187.0
   * - ``rst_n``
     - 155.3 / 126.1
     - 163.8 / 127.0
     - 186.1 / 126.5
     - 152.7 / 126.6
   * - ``scan_in``
     - 128.0 / 134.5
     - 167.0 / 140.9
     - 115.0 / 134.5
     - 155.0 / 143.2
   * - ``scan_out``
     - 2048.0 / 146.7
     - 2219.2 / 169.0
     - 2047.7 / 150.4
     - 2195.3 / 170.4
   * - ``stat_conflict``
     - 141.8 / 137.5
     - 153.2 / 125.0
     - 58.3 / 125.3
     - 140.8 / 131.3
   * - ``tile_full``
     - 72.4 / 145.0
     - 134.5 / 150.2
     - 78.5 / 142.9
     - 130.6 / 158.8

.. list-table:: Top side / slice side in ps, shift FF (PASS)
   :header-rows: 1

   * - Group
     - ``u_slice_sw``
     - ``u_slice_nw``
     - ``u_slice_se``
     - ``u_slice_ne``
   * - ``book_addr``
     - 73.0 / 87.5
     - 89.6 / 86.5
     - 77.9 / 87.5
     - 94.3 / 87.8
   * - ``book_credit``
     - 37.7 / 77.6
     - 110.6 / 65.4
     - 37.6 / 72.2
     - 94.9 / 68.6
   * - ``book_data``
     - 78.4 / 94.2
     - 99.2 / 94.4
     - 82.8 / 94.4
     - 103.9 / 94.5
   * - ``book_valid``
     - 61.5 / 95.1
     - 61.0 / 95.5
     - 55.2 / 95.3
     - 61.4 / 95.8
   * - ``code_credit``
     - 35.6 / 69.0
     - 89.2 / 68.3
     - 34.2 / 65.0
     - 75.0 / 73.7
   * - ``code_index``
     - 70.1 / 96.7
     - 125.9 / 100.7
     - 70.3 / 96.6
     - 121.9 / 102.5
   * - ``code_last``
     - 58.7 / 90.6
     - 90.2 / 93.6
     - 61.0 / 91.5
     - 96.8 / 93.4
   * - ``code_scale``
     - 83.5 / 97.2
     - 98.4 / 97.9
     - 78.9 / 98.3
     - 105.7 / 100.0
   * - ``code_set``
     - 64.3 / 90.7
     - 89.0 / 91.6
     - 62.0 / 90.5
     - 95.8 / 90.9
   * - ``code_valid``
     - 47.8 / 95.5
     - 62.9 / 98.2
     - 56.5 / 94.9
     - 55.5 / 94.3
   * - ``drain_buffer``
     - 80.2 / 75.2
     - 116.7 / 76.5
     - 79.3 / 74.9
     - 116.2 / 76.3
   * - ``drain_read``
     - 137.6 / 72.5
     - 167.7 / 71.9
     - 136.1 / 72.2
     - 166.9 / 71.8
   * - ``drain_release``
     - 82.2 / 72.2
     - 67.1 / 72.5
     - 72.6 / 72.4
     - 59.3 / 72.2
   * - ``drain_row``
     - 93.1 / 80.3
     - 140.2 / 76.5
     - 92.5 / 80.1
     - 139.8 / 76.3
   * - ``row_data``
     - 87.5 / 146.6
     - 20.0 / 94.6
     - 62.6 / 133.9
     - 21.7 / 94.4
   * - ``rst_n``
     - 68.8 / 71.6
     - 72.6 / 72.6
     - 82.5 / 72.2
     - 68.0 / 72.1
   * - ``scan_in``
     - 65.0 / 77.4
     - 122.0 / 85.3
     - 60.0 / 76.4
     - 111.0 / 86.5
   * - ``scan_out``
     - 2025.0 / 97.7
     - 2147.6 / 114.7
     - 2024.9 / 96.9
     - 2128.7 / 116.2
   * - ``stat_conflict``
     - 75.2 / 72.3
     - 94.1 / 64.8
     - 30.7 / 65.2
     - 86.5 / 68.3
   * - ``tile_full``
     - 37.9 / 77.2
     - 80.0 / 80.2
     - 40.6 / 76.5
     - 77.3 / 85.2

