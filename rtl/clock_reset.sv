// PLL, edge and pixel clocks, reset synchronizers and the serializer start-up sequence.
//
// The PLL makes the 227.5 MHz edge clock, which ECLKSYNCB passes to the left bank
// directly and to the right bank through the edge clock bridge; CLKDIVF divides each
// side's edge clock by 3.5 into its 65 MHz pixel clock. At start-up we stop both edge
// clocks, release every CLKDIVF and ODDR71B reset while nothing toggles, and start the
// edge clocks again, so all gearboxes of a side begin on the same edge clock edge.
// The sequence and its reset synchronizers start from configuration with everything
// asserted, so the image also starts with reset_n held high.

module clock_reset (
  input  logic osc_clk, ext_rst_n,
  output logic reg_clk, reg_rst,
  output logic eclk_l, eclk_r, pix_clk_l, pix_clk_r,
  output logic pix_rst_l, pix_rst_r,
  output logic ser_rst_l, ser_rst_r,
  output logic pll_lock
);

  assign reg_clk = osc_clk;

  // The start-up sequence has a reset of its own, so that a reset of the
  // register domain alone never stops the edge clocks or the pixel sides.
  logic startup_rst;

  // The register reset and the image reset reach about 5,700 flops over the
  // whole die. On the fabric, nextpnr's router kept re-routing them and on
  // one seed never finished, so each runs on a primary clock net. nextpnr
  // times the release up to the buffer and gives the primary net no delay,
  // as it does for clocks.
  logic reg_rst_sync;

  reset_sync u_reg_reset (.clk(osc_clk), .arst_in(!ext_rst_n), .rst_out(reg_rst_sync));
  DCCA u_reg_reset_buffer (.CLKI(reg_rst_sync), .CE(1'b1), .CLKO(reg_rst));
  reset_sync u_startup_reset (.clk(osc_clk), .arst_in(!ext_rst_n), .rst_out(startup_rst));

  // PLL: 50 MHz / 10 x 13 against CLKOS, so the VCO runs at 455 MHz
  logic pll_op, pll_os, pll_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "227.5" *)
  (* FREQUENCY_PIN_CLKOS = "65" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .CLKI_DIV        (10),
    .CLKFB_DIV       (13),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (7),
    .CLKOS_CPHASE    (6),
    .CLKOS_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOS")
  ) u_pll (
    .CLKI(osc_clk), .CLKFB(pll_os),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // edge clocks
  logic eclk_stop, bridge_out;

  ECLKSYNCB u_eclk_l (.ECLKI(pll_op), .STOP(eclk_stop), .ECLKO(eclk_l));

  // CLK1 stays open because the router cannot bring a constant onto the
  // bridge's edge-clock input.
  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS u_bridge (.CLK0(pll_op), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_out));
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKSYNCB u_eclk_r (.ECLKI(bridge_out), .STOP(eclk_stop), .ECLKO(eclk_r));

  // pixel clocks
  logic divider_rst;

  CLKDIVF #(.DIV("3.5")) u_div_l (.CLKI(eclk_l), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(pix_clk_l));
  CLKDIVF #(.DIV("3.5")) u_div_r (.CLKI(eclk_r), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(pix_clk_r));

  // start-up sequence, on the oscillator because the pixel clocks stop with the edge clocks
  localparam logic [2:0] WAIT_LOCK = 3'd0;
  localparam logic [2:0] STOP      = 3'd1;
  localparam logic [2:0] RELEASE   = 3'd2;
  localparam logic [2:0] START     = 3'd3;
  localparam logic [2:0] RUNNING   = 3'd4;

  logic       lock_sync;
  logic [2:0] step;
  logic [9:0] wait_count;
  logic       serializer_hold, pixel_hold;

  sync_bit u_lock_sync (.clk(osc_clk), .rst(startup_rst), .d(pll_locked), .q(lock_sync));

  // Every flop of the sequence takes its reset value from configuration. Synthesis
  // gives an asynchronously reset flop that value anyway, and the initial values
  // tell simulation, where they would otherwise stay unknown until the first edge.
  initial begin
    step            = WAIT_LOCK;
    wait_count      = '0;
    eclk_stop       = 1'b1;
    serializer_hold = 1'b1;
    pixel_hold      = 1'b1;
  end

  always_ff @(posedge osc_clk or posedge startup_rst)
    if (startup_rst) begin
      step            <= WAIT_LOCK;
      wait_count      <= '0;
      eclk_stop       <= 1'b1;
      serializer_hold <= 1'b1;
      pixel_hold      <= 1'b1;
    end else if (!lock_sync) begin
      step            <= WAIT_LOCK;
      wait_count      <= '0;
      eclk_stop       <= 1'b1;
      serializer_hold <= 1'b1;
      pixel_hold      <= 1'b1;
    end else begin
      wait_count <= wait_count + 10'd1;
      case (step)
        // lock held for 20 us
        WAIT_LOCK:
          if (wait_count == 10'd1023) begin
            step       <= STOP;
            wait_count <= '0;
          end
        // the edge clocks stop within a few of their cycles
        STOP:
          if (wait_count == 10'd15) begin
            step            <= RELEASE;
            wait_count      <= '0;
            serializer_hold <= 1'b0;
          end
        RELEASE:
          if (wait_count == 10'd15) begin
            step       <= START;
            wait_count <= '0;
            eclk_stop  <= 1'b0;
          end
        START:
          if (wait_count == 10'd63) begin
            step       <= RUNNING;
            wait_count <= '0;
            pixel_hold <= 1'b0;
          end
        default:
          wait_count <= '0;
      endcase
    end

  assign divider_rst = serializer_hold;
  assign ser_rst_l   = serializer_hold;
  assign ser_rst_r   = serializer_hold;
  assign pll_lock    = lock_sync;

  reset_sync u_pix_reset_l (.clk(pix_clk_l), .arst_in(pixel_hold), .rst_out(pix_rst_l));
  reset_sync u_pix_reset_r (.clk(pix_clk_r), .arst_in(pixel_hold), .rst_out(pix_rst_r));

endmodule
