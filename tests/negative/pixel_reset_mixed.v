// ---------------------------------------------------------------
// pixel_reset_mixed.v  Core flop mixing the pixel reset with data
// ---------------------------------------------------------------

module rpu(clk_core, clk_pix, rst_core_n, rst_pix_n, scan_en, scan_mode, s_axis_tvalid);
  input clk_core;
  input clk_pix;
  input rst_core_n;
  input rst_pix_n;
  input scan_en;
  input scan_mode;
  input s_axis_tvalid;
  wire tie_one;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire stage2;
  wire scan_mode_n;
  wire copy_n;
  wire copy;
  wire pix_reset_n;
  wire mixed;
  wire pending_n;

  // Pixel reset copy on clk_core
  TIEHIx1_ASAP7_75t_R tie_high (.H(tie_one));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_copy_core.stage1  (.QN(stage1_n), .CLK(clk_core), .D(tie_one), .RESETN(rst_pix_n), .SETN(tie_one));
  INVx1_ASAP7_75t_R stage1_invert (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_copy_core.stage2  (.QN(stage2_n), .CLK(clk_core), .D(stage1), .RESETN(rst_pix_n), .SETN(tie_one));
  INVx1_ASAP7_75t_R stage2_invert (.A(stage2_n), .Y(stage2));

  // Scan mode passes the port through
  INVx1_ASAP7_75t_R scan_invert (.A(scan_mode), .Y(scan_mode_n));
  AO22x1_ASAP7_75t_R copy_select (.A1(scan_mode), .A2(rst_pix_n), .B1(scan_mode_n), .B2(stage2), .Y(copy_n));
  INVx1_ASAP7_75t_R copy_invert (.A(copy_n), .Y(copy));

  // Register in front
  DFFHQNx1_ASAP7_75t_R pix_reset (.QN(pix_reset_n), .CLK(clk_core), .D(copy));

  // The copy mixed with a data input ahead of a core flop
  AND2x2_ASAP7_75t_R pending_mix (.A(copy_n), .B(s_axis_tvalid), .Y(mixed));
  DFFHQNx1_ASAP7_75t_R \u_ingest.frame_pending  (.QN(pending_n), .CLK(clk_core), .D(mixed));
endmodule
