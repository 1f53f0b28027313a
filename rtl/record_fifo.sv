// Small asynchronous FIFO with Gray pointers, for the line-store records
//
// The write side resets its pointer with wr_rst. The read side never jumps its pointer to
// meet the writer's: while it is held, and until it has caught up afterwards, it steps
// through the entries one per cycle and discards them, so the writer always sees a pointer
// that moves one Gray step at a time.

module record_fifo #(
  parameter int WIDTH = 30,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_room_two,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_hold,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);
  localparam int PW = DEPTH_LOG2 + 1;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [PW-1:0] wr_ptr;
  logic [PW-1:0] wr_ptr_next;
  logic [PW-1:0] wr_ptr_gray;
  logic [PW-1:0] rd_ptr_gray_wr;
  logic [PW-1:0] rd_ptr_wr;
  logic [PW-1:0] used;
  logic [PW-1:0] rd_ptr;
  logic [PW-1:0] rd_ptr_next;
  logic [PW-1:0] rd_ptr_gray;
  logic [PW-1:0] wr_ptr_gray_rd;
  logic          wr_rst_rd;
  logic [1:0]    settle;
  logic          discarding;
  logic          not_empty;

  // write side
  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_ptr      <= '0;
      wr_ptr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr      <= wr_ptr_next;
      wr_ptr_gray <= PW'(gray_pkg::to_gray(gray_pkg::WORD_W'(wr_ptr_next)));
    end

  for (genvar i = 0; i < PW; i++) begin : g_rd_ptr_sync
    sync_bit u_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_ptr_gray[i]), .q(rd_ptr_gray_wr[i]));
  end

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) rd_ptr_wr <= '0;
    else        rd_ptr_wr <= PW'(gray_pkg::to_binary(gray_pkg::WORD_W'(rd_ptr_gray_wr)));

  // A pointer distance above DEPTH can only be a stale read pointer just after a reset,
  // so it counts as full.
  assign used = wr_ptr - rd_ptr_wr;
  assign wr_room_two = used <= PW'(DEPTH - 2);

  // read side
  for (genvar i = 0; i < PW; i++) begin : g_wr_ptr_sync
    sync_bit u_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_ptr_gray[i]), .q(wr_ptr_gray_rd[i]));
  end

  sync_bit #(.RESET_VALUE(1'b1)) u_wr_rst_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(wr_rst_rd));

  assign not_empty = rd_ptr_gray != wr_ptr_gray_rd;

  // Hold, then wait for the synchronizers to settle, then discard up to the writer.
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      settle     <= 2'd3;
      discarding <= 1'b1;
    end else if (rd_hold || wr_rst_rd) begin
      settle     <= 2'd3;
      discarding <= 1'b1;
    end else if (settle != 2'd0) begin
      settle     <= settle - 2'd1;
    end else if (!not_empty) begin
      discarding <= 1'b0;
    end

  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_ptr      <= '0;
      rd_ptr_gray <= '0;
      rd_valid    <= 1'b0;
    end else begin
      rd_valid <= not_empty && !discarding && !rd_hold && !wr_rst_rd;
      if (not_empty) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_gray <= PW'(gray_pkg::to_gray(gray_pkg::WORD_W'(rd_ptr_next)));
      end
    end

  always_ff @(posedge rd_clk)
    if (not_empty) rd_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];
endmodule
