.. Written by scripts/pin_table.py --run R6 from the hand-off abstract and func constraints of R6. Edit the script, not this file.

Positions are pin centres in the hand-off abstract of R6.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer, position (um)
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
     - Load (fF)
   * - Spike
     - ``spike_data[31:0]``, ``spike_valid`` in, ``spike_ready`` out
     - west, Metal5, y 1,512.42 to 1,522.92; west, Metal3, y 1,954.68 to 1,957.62 (``spike_data[23:16]``)
     - ``core_clk``
     - 3.0 / 0.0
     - 3.0 / 0.0
     - 10
   * - Register port
     - ``reg_addr[11:0]``, ``reg_req``, ``reg_wdata[31:0]``, ``reg_write`` in, ``reg_ack``, ``reg_error``, ``reg_rdata[31:0]`` out
     - west, Metal3, y 1,508.22 to 1,536.78; west, Metal5, y 1,508.22 to 1,523.34 (``reg_wdata[31:30]``, ``reg_wdata[9:2]``, ``reg_write``)
     - ``mgmt_clk``
     - 9.0 / 0.0
     - 9.0 / 0.0
     - 20
   * - Drain
     - ``drain_addr[9:0]``, ``drain_valid`` in, ``drain_rdata[127:0]``, ``drain_ready``, ``drain_rvalid`` out
     - east, Metal3, y 17.64 to 76.44
     - ``core_clk``
     - 3.75 / 0.0
     - 3.75 / 0.0
     - 20
   * - Drain idle flag
     - ``drain_idle`` out
     - east, Metal3, y 1,508.22
     - ``core_clk``
     -
     - 3.75 / 0.0
     - 20
   * - Self-test
     - ``bist_start`` in, ``bist_done``, ``bist_fail`` out
     - south, Metal2, x 837.60 to 853.92
     - ``core_clk``
     - 3.75 / 0.0
     - 3.75 / 0.0
     - 10
   * - Scan control
     - ``scan_en``, ``scan_mode`` in
     - south, Metal2, x 597.60 and 1,674.24
     - ``core_clk``
     - 3.75 / 0.0
     -
     -
   * - Scan data
     - ``scan_in[19:0]`` in, ``scan_out[19:0]`` out
     - south, Metal2, x 1.92 to 3,157.44
     - ``core_clk``, ``scan_in[3]``, ``scan_out[3]`` on ``mgmt_clk``
     - 3.75 / 0.0
     - 3.75 / 0.0
     - 10
   * - Clocks
     - ``core_clk``, ``mgmt_clk`` in
     - north, Metal4, x 1,210.08; west, Metal5, y 1,732.96 (``mgmt_clk``)
     -
     -
     -
     -
   * - Resets
     - ``core_rst_n``, ``mgmt_rst_n`` in
     - west, Metal3, y 1,537.62 and 1,537.20
     - see below
     -
     -
     -
