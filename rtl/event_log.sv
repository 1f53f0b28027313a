// Event log of 512 records of 72 bits
//
// Twelve source ports hold at most a few pending events each: ports 0 to 7 are
// the links and ports 8 to 11 the displays, so the port number is the record's
// source field. A round-robin arbiter takes one port per cycle, stamps the
// record with the microsecond counter and writes it into two 512 x 36 RAMs.
// Records that find the log full, or their port still holding an event of the
// same kind, are lost and counted. A link port writes at most eight records in
// each window of 32,768 us and counts the rest by kind, which it then reports
// as the first record of the next window.

module event_log (
  input  logic         clk,
  input  logic         rst,

  // link sources, register-domain pulses
  input  logic [7:0]   sync_lost,
  input  logic [7:0]   sync_gained,
  input  logic [7:0]   reset_on,
  input  logic [7:0]   reset_off,
  input  logic [23:0]  reset_cause,
  input  logic [7:0]   foreign,
  input  logic [63:0]  foreign_reasons,

  // display sources, {type, aux, payload} per display
  input  logic [3:0]   display_valid,
  input  logic [183:0] display_data,
  output logic [3:0]   display_taken,

  input  logic         pop,
  output logic [71:0]  head,
  output logic         head_valid,
  output logic [9:0]   count,
  output logic [31:0]  overflow,
  output logic         lost
);

  localparam int PORTS = 12;

  localparam logic [3:0] T_SYNC_LOST   = 4'd0;
  localparam logic [3:0] T_SYNC_GAINED = 4'd1;
  localparam logic [3:0] T_RESET_ON    = 4'd4;
  localparam logic [3:0] T_RESET_OFF   = 4'd5;
  localparam logic [3:0] T_HELD_BACK   = 4'd6;
  localparam logic [3:0] T_FOREIGN     = 4'd7;

  localparam logic [3:0] WINDOW_RECORDS = 4'd8;

  // microsecond timestamp
  logic [5:0]  prescale;
  logic [21:0] usec;
  logic        window_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prescale <= '0;
      usec     <= '0;
    end else if (prescale == 6'd49) begin
      prescale <= '0;
      usec     <= usec + 22'd1;
    end else begin
      prescale <= prescale + 6'd1;
    end

  // last cycle of a window of usec[21:15]
  assign window_end = prescale == 6'd49 && usec[14:0] == '1;

  // arbitration
  logic [PORTS-1:0] request;
  logic [7:0]       link_request;
  logic [3:0]       display_request;
  logic [PORTS-1:0] grant;
  logic [3:0]       granted;
  logic             accept;

  assign request = {display_request, link_request};

  // The first request at or above the pointer wins, else the lowest request.
  // The pointer is held as the mask of the ports at or above it, and both
  // winners are found side by side.
  logic [PORTS-1:0] upper, upper_next;
  logic [PORTS-1:0] masked;

  always_comb begin
    masked = request & upper;
    accept = request != '0;
    grant  = masked != '0 ? masked & -masked : request & -request;

    granted = '0;
    for (int i = 0; i < PORTS; i++)
      if (grant[i]) granted |= 4'(i);

    upper_next = '0;
    for (int i = 1; i < PORTS; i++) upper_next[i] = upper_next[i - 1] || grant[i - 1];
  end

  // After the last port no port is above the pointer, which picks the lowest
  // request just as a pointer back at port 0 would.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      upper <= '1;
    else if (accept)
      upper <= upper_next;

  // link ports
  // A held-back report goes first, then reset records, then sync records, then
  // the foreign frame. Two pending sync records leave in the order they
  // arrived, and in the same cycle sync lost goes first.
  logic [7:0]  pend_lost, pend_gained, pend_on, pend_off, pend_foreign, pend_report;
  logic [7:0]  gained_first;
  logic [7:0][2:0] cause;
  logic [7:0][7:0] reasons;
  logic [7:0]  take_lost, take_gained, take_on, take_off, take_foreign, take_report;
  logic [7:0]  lost_waits, gained_waits;
  logic [7:0]  drop_lost, drop_gained;

  always_comb
    for (int k = 0; k < 8; k++) begin
      link_request[k] = pend_report[k] || pend_lost[k] || pend_gained[k] || pend_on[k] || pend_off[k]
                        || pend_foreign[k];

      take_report[k]  = grant[k] && pend_report[k];
      take_on[k]      = grant[k] && !pend_report[k] && pend_on[k];
      take_off[k]     = grant[k] && !pend_report[k] && !pend_on[k] && pend_off[k];
      take_gained[k]  = grant[k] && !pend_report[k] && !pend_on[k] && !pend_off[k] && pend_gained[k]
                        && (gained_first[k] || !pend_lost[k]);
      take_lost[k]    = grant[k] && !pend_report[k] && !pend_on[k] && !pend_off[k] && pend_lost[k]
                        && !(gained_first[k] && pend_gained[k]);
      take_foreign[k] = grant[k] && !pend_report[k] && !pend_on[k] && !pend_off[k] && !pend_lost[k]
                        && !pend_gained[k] && pend_foreign[k];

      lost_waits[k]   = pend_lost[k] && !take_lost[k];
      gained_waits[k] = pend_gained[k] && !take_gained[k];
      drop_lost[k]    = sync_lost[k] && lost_waits[k];
      drop_gained[k]  = sync_gained[k] && gained_waits[k];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pend_lost    <= '0;
      pend_gained  <= '0;
      pend_on      <= '0;
      pend_off     <= '0;
      gained_first <= '0;
      for (int k = 0; k < 8; k++) cause[k] <= '0;
    end else begin
      pend_lost   <= lost_waits | sync_lost;
      pend_gained <= gained_waits | sync_gained;
      pend_on     <= (pend_on & ~take_on) | reset_on;
      pend_off    <= (pend_off & ~take_off) | reset_off;
      for (int k = 0; k < 8; k++) begin
        if (sync_lost[k] && sync_gained[k] && !lost_waits[k] && !gained_waits[k])
          gained_first[k] <= 1'b0;
        else if (sync_gained[k] && !lost_waits[k])
          gained_first[k] <= 1'b1;
        else if (sync_lost[k] && !gained_waits[k])
          gained_first[k] <= 1'b0;
        if (reset_on[k]) cause[k] <= reset_cause[3*k +: 3];
      end
    end

  // window limit
  // A record is judged against the limit when its port is granted, so the
  // eight records of a window are exactly those stamped in it. A granted
  // record beyond the limit takes its arbitration slot but is only counted.
  logic [7:0][3:0] window_count;
  logic [7:0]      window_full;
  logic [7:0]      foreign_logged;

  always_comb
    for (int k = 0; k < 8; k++) window_full[k] = window_count[k] == WINDOW_RECORDS;

  // Only one port is granted per cycle, so the counts of the granted port pass
  // one shared incrementer, and each port's flops just load its output.
  logic            over;
  logic [7:0]      count_sync, count_reset, count_foreign;
  logic [7:0][7:0] held_sync, held_reset;
  logic [7:0]      held_foreign, held_any;
  logic [7:0]      sync_held, reset_held;
  logic [7:0]      sync_next, reset_next;
  logic [7:0]      counting;

  always_comb begin
    sync_held  = '0;
    reset_held = '0;
    for (int k = 0; k < 8; k++) begin
      counting[k]      = grant[k] && window_full[k];
      count_reset[k]   = (pend_on[k] || pend_off[k]) && !pend_report[k];
      count_sync[k]    = (pend_lost[k] || pend_gained[k]) && !pend_on[k] && !pend_off[k] && !pend_report[k];
      count_foreign[k] = !count_sync[k] && !count_reset[k] && !pend_report[k];
      if (grant[k]) begin
        sync_held  |= held_sync[k];
        reset_held |= held_reset[k];
      end
    end
  end

  assign over       = counting != '0;
  assign sync_next  = sync_held == '1 ? sync_held : sync_held + 8'd1;
  assign reset_next = reset_held == '1 ? reset_held : reset_held + 8'd1;

  // The counts have a synchronous reset, so that it shares the flops' reset
  // input with the clear of a report.
  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      if (rst || take_report[k]) begin
        held_sync[k]    <= '0;
        held_reset[k]   <= '0;
        held_foreign[k] <= 1'b0;
        held_any[k]     <= 1'b0;
      end else if (counting[k]) begin
        if (count_sync[k])    held_sync[k]    <= sync_next;
        if (count_reset[k])   held_reset[k]   <= reset_next;
        if (count_foreign[k]) held_foreign[k] <= 1'b1;
        held_any[k] <= 1'b1;
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pend_foreign   <= '0;
      pend_report    <= '0;
      foreign_logged <= '0;
      window_count   <= '0;
      reasons        <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        // Only the first foreign frame of a window is a candidate for a record.
        if (foreign[k] && !foreign_logged[k] && !pend_foreign[k]) begin
          pend_foreign[k] <= 1'b1;
          reasons[k]      <= foreign_reasons[8*k +: 8];
        end else if (take_foreign[k]) begin
          pend_foreign[k] <= 1'b0;
        end

        if (window_end) begin
          window_count[k]   <= '0;
          foreign_logged[k] <= 1'b0;
          pend_report[k]    <= !take_report[k] && (pend_report[k] || held_any[k] || counting[k]);
        end else begin
          if (grant[k] && !window_full[k]) window_count[k] <= window_count[k] + 4'd1;
          if (take_foreign[k])             foreign_logged[k] <= 1'b1;
          if (take_report[k])              pend_report[k] <= 1'b0;
        end
      end
    end

  // type of each port's next record, decided before the grant
  logic [7:0][3:0] port_type;

  always_comb
    for (int k = 0; k < 8; k++)
      if (pend_report[k])
        port_type[k] = T_HELD_BACK;
      else if (pend_on[k])
        port_type[k] = T_RESET_ON;
      else if (pend_off[k])
        port_type[k] = T_RESET_OFF;
      else if (pend_gained[k] && (gained_first[k] || !pend_lost[k]))
        port_type[k] = T_SYNC_GAINED;
      else if (pend_lost[k])
        port_type[k] = T_SYNC_LOST;
      else
        port_type[k] = T_FOREIGN;

  // display ports
  logic [3:0]  pend_display;
  logic [45:0] display_record [4];
  logic [3:0]  drop_display;

  always_comb
    for (int d = 0; d < 4; d++) begin
      display_request[d] = pend_display[d];
      display_taken[d]   = grant[8 + d];
      drop_display[d]    = display_valid[d] && pend_display[d] && !grant[8 + d];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pend_display <= '0;
    else
      for (int d = 0; d < 4; d++)
        if (display_valid[d] && (!pend_display[d] || grant[8 + d]))
          pend_display[d] <= 1'b1;
        else if (grant[8 + d])
          pend_display[d] <= 1'b0;

  always_ff @(posedge clk)
    for (int d = 0; d < 4; d++)
      if (display_valid[d] && (!pend_display[d] || grant[8 + d]))
        display_record[d] <= display_data[46*d +: 46];

  // record of the granted port
  logic [2:0]  link;
  logic [3:0]  link_type;
  logic [45:0] link_body;
  logic [71:0] record;

  assign link      = granted[2:0];
  assign link_type = port_type[link];

  always_comb
    case (link_type)
      T_HELD_BACK: link_body = {link_type, 10'h0, 15'h0, held_foreign[link], held_reset[link], held_sync[link]};
      T_RESET_ON:  link_body = {link_type, 10'h0, 29'h0, cause[link]};
      T_FOREIGN:   link_body = {link_type, 2'b00, reasons[link], 32'h0};
      default:     link_body = {link_type, 42'h0};
    endcase

  assign record = {usec, granted, granted[3] ? display_record[granted[1:0]] : link_body};

  // storage
  // The full test uses the count before this cycle, so a record that meets a
  // full log is dropped even when a pop frees a place in the same cycle.
  logic [35:0] ram_low  [512];
  logic [35:0] ram_high [512];
  logic [8:0]  write_ptr, read_ptr, read_addr;
  logic        write, drop_full;
  logic        full, empty, single;
  logic        meet_now, meet_next;
  logic        stored_next;

  assign full      = count == 10'd512;
  assign write     = accept && !over && !full;
  assign drop_full = accept && !over && full;
  assign read_addr = pop ? read_ptr + 9'd1 : read_ptr;

  // Write and pop come late in the cycle, so they only choose between terms
  // formed from the flops.
  assign empty     = count == '0;
  assign single    = count == 10'd1;
  assign meet_now  = write_ptr == read_ptr;
  assign meet_next = write_ptr == read_ptr + 9'd1;

  always_comb
    case ({write, pop})
      2'b10:   stored_next = 1'b1;
      2'b01:   stored_next = !single;
      default: stored_next = !empty;
    endcase

  always_ff @(posedge clk) begin
    if (write) begin
      ram_low[write_ptr]  <= record[35:0];
      ram_high[write_ptr] <= record[71:36];
    end
    head <= {ram_high[read_addr], ram_low[read_addr]};
  end

  // A read that meets the write to the same address returns old data, so the
  // head is marked valid only from the following cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write) write_ptr <= write_ptr + 9'd1;
      if (pop)   read_ptr  <= read_ptr + 9'd1;
      case ({write, pop})
        2'b10:   count <= count + 10'd1;
        2'b01:   count <= count - 10'd1;
        default: ;
      endcase
      head_valid <= stored_next && !(write && (pop ? meet_next : meet_now));
    end

  // losses
  // Losses are counted two cycles late, to keep the adder off the arbiter path.
  logic [20:0] dropped;
  logic [4:0]  dropped_count;
  logic [4:0]  drops;
  logic [32:0] overflow_sum;

  always_comb begin
    dropped_count = '0;
    for (int i = 0; i < 21; i++) dropped_count = dropped_count + 5'(dropped[i]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dropped <= '0;
      drops   <= '0;
    end else begin
      dropped <= {drop_full, drop_display, drop_gained, drop_lost};
      drops   <= dropped_count;
    end

  assign overflow_sum = {1'b0, overflow} + 33'(drops);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      overflow <= '0;
      lost     <= 1'b0;
    end else begin
      lost     <= drops != '0;
      overflow <= overflow_sum[32] ? 32'hFFFF_FFFF : overflow_sum[31:0];
    end

endmodule
