// Clock check with every port register clocked early

module clock_early_ports (
  input core_clk,
  input reg_clk,
  input core_rst_n,
  input reg_rst_n,
  input scan_en,
  input test_mode,
  input scan_in,
  output scan_out,
  input fc_valid,
  output fc_ready,
  input tcp_valid,
  output tcp_ready,
  input fs_valid,
  output fs_ready,
  input cfg_valid,
  output cfg_ready
);
  wire clk_root, clk_gated, reg_root;
  wire chain_0, chain_1, chain_2, chain_3, chain_4, chain_5, chain_6, chain_7, chain_8, chain_9, chain_10, chain_11;
  wire fc_q, tcp_q, fs_q, core_q, cfg_q;

  BUFx4_ASAP7_75t_R u_core_root (.A(core_clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_chain_0 (.A(clk_root), .Y(chain_0));
  BUFx2_ASAP7_75t_R u_chain_1 (.A(chain_0), .Y(chain_1));
  BUFx2_ASAP7_75t_R u_chain_2 (.A(chain_1), .Y(chain_2));
  BUFx2_ASAP7_75t_R u_chain_3 (.A(chain_2), .Y(chain_3));
  BUFx2_ASAP7_75t_R u_chain_4 (.A(chain_3), .Y(chain_4));
  BUFx2_ASAP7_75t_R u_chain_5 (.A(chain_4), .Y(chain_5));
  BUFx2_ASAP7_75t_R u_chain_6 (.A(chain_5), .Y(chain_6));
  BUFx2_ASAP7_75t_R u_chain_7 (.A(chain_6), .Y(chain_7));
  BUFx2_ASAP7_75t_R u_chain_8 (.A(chain_7), .Y(chain_8));
  BUFx2_ASAP7_75t_R u_chain_9 (.A(chain_8), .Y(chain_9));
  BUFx2_ASAP7_75t_R u_chain_10 (.A(chain_9), .Y(chain_10));
  BUFx2_ASAP7_75t_R u_chain_11 (.A(chain_10), .Y(chain_11));
  ICGx1_ASAP7_75t_R u_gate (.CLK(chain_11), .ENA(fs_valid), .SE(scan_en), .GCLK(clk_gated));

  DFFHQNx1_ASAP7_75t_R u_fc_reg (.CLK(chain_11), .D(fc_valid), .QN(fc_q));
  DFFHQNx1_ASAP7_75t_R u_tcp_reg (.CLK(chain_11), .D(tcp_valid), .QN(tcp_q));
  DFFHQNx1_ASAP7_75t_R u_fs_reg (.CLK(clk_gated), .D(fs_valid), .QN(fs_q));
  DFFHQNx1_ASAP7_75t_R u_core_reg (.CLK(chain_11), .D(tcp_q), .QN(core_q));
  INVx1_ASAP7_75t_R u_fc_out (.A(fc_q), .Y(fc_ready));
  INVx1_ASAP7_75t_R u_tcp_out (.A(tcp_q), .Y(tcp_ready));
  INVx1_ASAP7_75t_R u_fs_out (.A(fs_q), .Y(fs_ready));
  INVx1_ASAP7_75t_R u_scan_out (.A(core_q), .Y(scan_out));

  BUFx4_ASAP7_75t_R u_reg_root (.A(reg_clk), .Y(reg_root));
  DFFHQNx1_ASAP7_75t_R u_cfg_reg (.CLK(reg_root), .D(cfg_valid), .QN(cfg_q));
  INVx1_ASAP7_75t_R u_cfg_out (.A(cfg_q), .Y(cfg_ready));
endmodule
