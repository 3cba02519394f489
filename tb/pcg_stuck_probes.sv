// Stuck read data probes for the self-test with a failing memory.

// One is bound into every macro of the kit, whether the macro sits in the RTL or in a flattened netlist. They
// reach inside the design, so only the planted-fault bench builds them, and the bench of record stays at the
// ports.
module pcg_stuck_1p_256x32;
  string path;

  initial path = $sformatf("%m");

  for (genvar b = 0; b < 32; b++) begin : g_a
    always @(nufenen_pcg_tb.fault_change) begin
      if (nufenen_pcg_tb.fault_here(path, 0, b)) begin
        force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[b] = nufenen_pcg_tb.fault_value;
      end else begin
        release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[b];
      end
    end
  end
endmodule

module pcg_stuck_1p_256x64;
  string path;

  initial path = $sformatf("%m");

  for (genvar b = 0; b < 64; b++) begin : g_a
    always @(nufenen_pcg_tb.fault_change) begin
      if (nufenen_pcg_tb.fault_here(path, 0, b)) begin
        force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b] = nufenen_pcg_tb.fault_value;
      end else begin
        release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b];
      end
    end
  end
endmodule

module pcg_stuck_2p_256x32;
  string path;

  initial path = $sformatf("%m");

  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(nufenen_pcg_tb.fault_change) begin
      if (nufenen_pcg_tb.fault_here(path, 0, b)) begin
        force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b] = nufenen_pcg_tb.fault_value;
      end else begin
        release RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b];
      end
      if (nufenen_pcg_tb.fault_here(path, 1, b)) begin
        force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b] = nufenen_pcg_tb.fault_value;
      end else begin
        release RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b];
      end
    end
  end
endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist pcg_stuck_1p_256x32 u_stuck ();
bind RM_IHPSG13_1P_256x64_c2_bm_bist pcg_stuck_1p_256x64 u_stuck ();
bind RM_IHPSG13_2P_256x32_c2_bm_bist pcg_stuck_2p_256x32 u_stuck ();
