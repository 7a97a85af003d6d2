// Asynchronous FIFO with Gray pointers
module rce_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter int SYNC_STAGES = 3
) (
  input  logic                   test_enable,

  input  logic                   write_clk,
  input  logic                   write_clear,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_full,
  output logic [$clog2(DEPTH):0] write_level,

  input  logic                   read_clk,
  input  logic                   read_clear,
  input  logic                   read_pop,
  output logic [WIDTH-1:0]       read_data,
  output logic                   read_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [ADDR:0]    write_bin;
  logic [ADDR:0]    write_bin_next;
  logic [ADDR:0]    write_gray;
  logic [ADDR:0]    write_gray_sync;
  logic             write_accept;
  logic [ADDR:0]    read_bin;
  logic [ADDR:0]    read_bin_next;
  logic [ADDR:0]    read_gray;
  logic [ADDR:0]    read_gray_sync;
  logic [ADDR:0]    read_bin_sync;
  logic             read_accept;
  logic [WIDTH-1:0] storage [DEPTH];

  // write pointer
  assign write_accept = write_push & ~write_full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // read pointer
  assign read_accept = read_pop & ~read_empty;
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // cross the pointers
  for (genvar b = 0; b <= ADDR; b++) begin : g_sync
    rce_sync #(
      .STAGES (SYNC_STAGES)
    ) u_write_sync (
      .clk (read_clk),
      .d   (write_gray[b]),
      .q   (write_gray_sync[b])
    );

    rce_sync #(
      .STAGES (SYNC_STAGES)
    ) u_read_sync (
      .clk (write_clk),
      .d   (read_gray[b]),
      .q   (read_gray_sync[b])
    );
  end

  // convert the read pointer back to binary
  always_comb begin
    read_bin_sync[ADDR] = read_gray_sync[ADDR];
    for (int b = ADDR - 1; b >= 0; b--) begin
      read_bin_sync[b] = read_bin_sync[b+1] ^ read_gray_sync[b];
    end
  end

  // flags
  assign write_full = write_clear | (write_gray == {~read_gray_sync[ADDR:ADDR-1], read_gray_sync[ADDR-2:0]});
  assign write_level = write_bin - read_bin_sync;
  assign read_empty = read_clear | (read_gray == write_gray_sync);

  // storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;

    assign load = write_accept & (write_bin[ADDR-1:0] == e);

    if (WIDTH >= 32) begin : g_gated
      rce_fetch_bank #(
        .WIDTH (WIDTH)
      ) u_bank (
        .clk         (write_clk),
        .enable      (load),
        .test_enable (test_enable),
        .d           (write_data),
        .q           (storage[e])
      );
    end else begin : g_plain
      always_ff @(posedge write_clk) begin
        if (load) begin
          storage[e] <= write_data;
        end
      end
    end
  end

  assign read_data = storage[read_bin[ADDR-1:0]];

endmodule
