// Formal top of tools/mutant_equiv.sh prop: the core clock toggles at
// every step of the global clock
module formal_top (
  input         core_rst_req,
  input         bist_active,
  input         src_valid,
  input  [63:0] src_data,
  input  [7:0]  src_keep,
  input         src_user,
  input         src_last,
  input         pw_gnt,
  input         seg_ready,
  input         retire_req,
  input  [1:0]  retire_slot
);
  (* gclk *) wire gclk;
  reg clk = 1'b0;
  always @(posedge gclk) clk <= !clk;

  rce_input_prop prop (
    .clk(clk), .core_rst_req(core_rst_req), .bist_active(bist_active), .src_valid(src_valid), .src_data(src_data),
    .src_keep(src_keep), .src_user(src_user), .src_last(src_last), .pw_gnt(pw_gnt), .seg_ready(seg_ready),
    .retire_req(retire_req), .retire_slot(retire_slot));
endmodule
