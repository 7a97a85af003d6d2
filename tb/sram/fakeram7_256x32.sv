// Simulation model of the fakeram7_256x32 macro
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam int DEPTH = 256;

  logic [31:0] mem [DEPTH];

  // planted dynamic read-destructive fault
  bit fault_planted;
  int fault_addr;
  int fault_reads;
  bit fault_armed;
  int reads_seen;
  string fault_inst;

  // planted coupling fault
  bit coupling_planted;
  int coupling_aggressor;
  int coupling_victim;
  string coupling_inst;

  function automatic bit path_contains(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // plant the fault from +drdf_inst, +drdf_addr and +drdf_reads
  initial begin
    fault_planted = 1'b0;
    fault_armed = 1'b0;
    reads_seen = 0;
    fault_addr = 0;
    fault_reads = 3;
    void'($value$plusargs("drdf_reads=%d", fault_reads));
    if ($value$plusargs("drdf_inst=%s", fault_inst) && $value$plusargs("drdf_addr=%d", fault_addr)) begin
      if (path_contains($sformatf("%m"), fault_inst) && fault_addr >= 0 && fault_addr < DEPTH && fault_reads > 0) begin
        fault_planted = 1'b1;
        $display("%m: dRDF planted at word %0d, bit 0 flips on read %0d after a write", fault_addr, fault_reads);
      end
    end
  end

  // plant the fault from +cf_inst, +cf_aggressor and +cf_victim
  initial begin
    coupling_planted = 1'b0;
    coupling_aggressor = 0;
    coupling_victim = 0;
    if ($value$plusargs("cf_inst=%s", coupling_inst) && $value$plusargs("cf_aggressor=%d", coupling_aggressor)
        && $value$plusargs("cf_victim=%d", coupling_victim)) begin
      if (path_contains($sformatf("%m"), coupling_inst) && coupling_aggressor >= 0 && coupling_aggressor < DEPTH
          && coupling_victim >= 0 && coupling_victim < DEPTH && coupling_victim != coupling_aggressor) begin
        coupling_planted = 1'b1;
        $display("%m: coupling fault planted, a write that takes bit 0 of word %0d from 1 to 0 clears bit 0 of word %0d",
                 coupling_aggressor, coupling_victim);
      end
    end
  end

  // The fault stays armed only while word fault_addr is written and then
  // read on every following cycle. Any other access or an idle cycle
  // disarms it.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      fault_armed <= fault_planted && int'(addr_in) == fault_addr;
      reads_seen <= 0;
      if (coupling_planted && int'(addr_in) == coupling_aggressor && mem[addr_in][0] && !wd_in[0]) begin
        mem[coupling_victim][0] <= 1'b0;
      end
    end else if (ce_in) begin
      if (fault_armed && int'(addr_in) == fault_addr && reads_seen + 1 == fault_reads) begin
        mem[addr_in][0] <= ~mem[addr_in][0];
        rd_out <= {mem[addr_in][31:1], ~mem[addr_in][0]};
        fault_armed <= 1'b0;
      end else begin
        rd_out <= mem[addr_in];
        fault_armed <= fault_armed && int'(addr_in) == fault_addr;
        reads_seen <= reads_seen + 1;
      end
    end else begin
      fault_armed <= 1'b0;
    end
  end

endmodule
