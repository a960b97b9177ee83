// ----------------------------------------------------------------------
// reset_state_tb.sv  Four-state output check after each reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_state_tb;

  localparam int  NUM_UNITS    = 6;
  localparam real CLK_HALF     = 0.588;
  localparam real PCLK_HALF    = 5.0;
  localparam real PCLK_OFFSET  = 3.3;
  localparam real RESET_HOLD   = 30.0;    // shortest reset allowed, in ns
  localparam int  BOTH_CYCLES  = 400;
  localparam int  CORE_CYCLES  = 200;
  localparam int  APB_CYCLES   = 50;

  // ----------------------------------------------------------------------
  // Ports, inputs idle
  // ----------------------------------------------------------------------

  logic                 clk         = 0;
  logic                 pclk        = 0;
  logic                 rst_n       = 0;
  logic                 presetn     = 0;
  logic                 scan_en     = 0;
  logic [8:0]           scan_in     = '0;
  wire  [8:0]           scan_out;

  logic                 iss_valid   = 0;
  logic                 iss_store   = 0;
  logic [1:0]           iss_size    = '0;
  logic                 iss_signed  = 0;
  logic                 iss_reverse = 0;
  logic                 iss_update  = 0;
  logic                 iss_indexed = 0;
  logic [15:0]          iss_imm     = '0;
  logic [4:0]           iss_ra      = '0;
  logic [4:0]           iss_rb      = '0;
  logic [4:0]           iss_rt      = '0;
  wire                  iss_ready;
  wire  [2:0]           iss_unit;
  wire  [NUM_UNITS-1:0] iss_busy;
  wire  [NUM_UNITS-1:0] iss_fault;
  logic [NUM_UNITS-1:0] cancel      = '0;

  wire                  rp0_req;
  wire                  rp1_req;
  wire                  rp2_req;
  wire  [4:0]           rp0_reg;
  wire  [4:0]           rp1_reg;
  wire  [4:0]           rp2_reg;
  logic                 rp0_go      = 0;
  logic                 rp1_go      = 0;
  logic                 rp2_go      = 0;
  logic [63:0]          rp0_data    = '0;
  logic [63:0]          rp1_data    = '0;
  logic [63:0]          rp2_data    = '0;

  wire                  wp0_valid;
  wire  [4:0]           wp0_reg;
  wire  [2:0]           wp0_unit;
  wire  [63:0]          wp0_data;
  wire                  wp1_valid;
  wire  [4:0]           wp1_reg;
  wire  [2:0]           wp1_unit;
  wire  [63:0]          wp1_data;

  logic                 fill_valid  = 0;
  wire                  fill_ready;
  logic                 fill_evict  = 0;
  logic [6:0]           fill_set    = '0;
  logic [1:0]           fill_way    = '0;
  logic                 fill_beat   = 0;
  logic [30:0]          fill_tag    = '0;
  logic [255:0]         fill_data   = '0;

  wire                  evict_valid;
  logic                 evict_ready = 1;
  wire                  evict_beat;
  wire  [6:0]           evict_set;
  wire  [1:0]           evict_way;
  wire  [30:0]          evict_tag;
  wire                  evict_line_valid;
  wire                  evict_dirty;
  wire  [255:0]         evict_data;

  wire                  miss_valid;
  logic                 miss_ready  = 1;
  wire  [37:0]          miss_line;

  logic                 apb_psel    = 0;
  logic                 apb_penable = 0;
  logic                 apb_pwrite  = 0;
  logic [11:0]          apb_paddr   = '0;
  logic [31:0]          apb_pwdata  = '0;
  wire  [31:0]          apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;

  haast_lsu #(.NUM_UNITS(NUM_UNITS)) dut (.*);

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ----------------------------------------------------------------------
  // Outputs watched
  // ----------------------------------------------------------------------

  // Every output has a defined value once its domain has been reset, so the
  // data outputs are watched along with the control outputs.
  localparam int CORE_OUTPUTS = 30;
  localparam int OUTPUTS      = 33;

  string  names [OUTPUTS];
  string  groups [OUTPUTS];
  logic   unknown [OUTPUTS];
  int     unknown_cycles [OUTPUTS];
  real    first_unknown [OUTPUTS];
  bit     watching = 0;

  initial begin
    names[0]  = "iss_ready";
    names[1]  = "iss_busy";
    names[2]  = "iss_fault";
    names[3]  = "iss_unit";
    names[4]  = "rp0_req";
    names[5]  = "rp1_req";
    names[6]  = "rp2_req";
    names[7]  = "wp0_valid";
    names[8]  = "wp1_valid";
    names[9]  = "fill_ready";
    names[10] = "evict_valid";
    names[11] = "miss_valid";
    names[12] = "rp0_reg";
    names[13] = "rp1_reg";
    names[14] = "rp2_reg";
    names[15] = "wp0_reg";
    names[16] = "wp0_unit";
    names[17] = "wp0_data";
    names[18] = "wp1_reg";
    names[19] = "wp1_unit";
    names[20] = "wp1_data";
    names[21] = "evict_beat";
    names[22] = "evict_set";
    names[23] = "evict_way";
    names[24] = "evict_tag";
    names[25] = "evict_line_valid";
    names[26] = "evict_dirty";
    names[27] = "evict_data";
    names[28] = "miss_line";
    names[29] = "scan_out";
    names[30] = "apb_pready";
    names[31] = "apb_pslverr";
    names[32] = "apb_prdata";
    for (int index = 0; index < OUTPUTS; index++) begin
      groups[index]         = (index < 12 || index == 30 || index == 31) ? "control" : "data";
      unknown_cycles[index] = 0;
      first_unknown[index]  = 0.0;
    end
  end

  // Core outputs are sampled at the falling edge of clk, APB outputs at the
  // falling edge of pclk, so that every cycle is seen once.
  always @(negedge clk) begin
    unknown[0]  = $isunknown(iss_ready);
    unknown[1]  = $isunknown(iss_busy);
    unknown[2]  = $isunknown(iss_fault);
    unknown[3]  = $isunknown(iss_unit);
    unknown[4]  = $isunknown(rp0_req);
    unknown[5]  = $isunknown(rp1_req);
    unknown[6]  = $isunknown(rp2_req);
    unknown[7]  = $isunknown(wp0_valid);
    unknown[8]  = $isunknown(wp1_valid);
    unknown[9]  = $isunknown(fill_ready);
    unknown[10] = $isunknown(evict_valid);
    unknown[11] = $isunknown(miss_valid);
    unknown[12] = $isunknown(rp0_reg);
    unknown[13] = $isunknown(rp1_reg);
    unknown[14] = $isunknown(rp2_reg);
    unknown[15] = $isunknown(wp0_reg);
    unknown[16] = $isunknown(wp0_unit);
    unknown[17] = $isunknown(wp0_data);
    unknown[18] = $isunknown(wp1_reg);
    unknown[19] = $isunknown(wp1_unit);
    unknown[20] = $isunknown(wp1_data);
    unknown[21] = $isunknown(evict_beat);
    unknown[22] = $isunknown(evict_set);
    unknown[23] = $isunknown(evict_way);
    unknown[24] = $isunknown(evict_tag);
    unknown[25] = $isunknown(evict_line_valid);
    unknown[26] = $isunknown(evict_dirty);
    unknown[27] = $isunknown(evict_data);
    unknown[28] = $isunknown(miss_line);
    unknown[29] = $isunknown(scan_out);
    if (watching) begin
      for (int index = 0; index < CORE_OUTPUTS; index++)
        count(index);
    end
  end

  always @(negedge pclk) begin
    unknown[30] = $isunknown(apb_pready);
    unknown[31] = $isunknown(apb_pslverr);
    unknown[32] = $isunknown(apb_prdata);
    if (watching) begin
      for (int index = CORE_OUTPUTS; index < OUTPUTS; index++)
        count(index);
    end
  end

  task automatic count(input int index);
    if (unknown[index]) begin
      if (unknown_cycles[index] == 0)
        first_unknown[index] = $realtime;
      unknown_cycles[index]++;
    end
  endtask

  // The rise of iss_ready shows that the tag clear has ended inside the
  // window watched.
  int  core_cycles = 0;
  bit  ready_seen  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_cycles = 0;
      ready_seen  = 0;
    end else begin
      core_cycles++;
      if (iss_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1;
        $display("%10.3f ns  iss_ready high %0d clk cycles after rst_n rose", $realtime, core_cycles);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int failures;

    // Both resets from power-up, with every flip-flop unknown
    #(RESET_HOLD);
    rst_n   = 1;
    presetn = 1;
    watching = 1;
    $display("%10.3f ns  both resets released", $realtime);
    repeat (BOTH_CYCLES) @(posedge clk);

    // Core reset alone
    rst_n = 0;
    #(RESET_HOLD);
    rst_n = 1;
    $display("%10.3f ns  core reset released", $realtime);
    repeat (CORE_CYCLES) @(posedge clk);

    // APB reset alone
    presetn = 0;
    #(RESET_HOLD);
    presetn = 1;
    $display("%10.3f ns  APB reset released", $realtime);
    repeat (APB_CYCLES) @(posedge pclk);

    // Report
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0)
        $display("PASS  %-17s %s", names[index], groups[index]);
      else begin
        $display("FAIL  %-17s %-7s unknown in %0d cycles, first at %0.3f ns", names[index], groups[index],
                 unknown_cycles[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0)
      $display("RESULT PASS  no output unknown after reset");
    else
      $display("RESULT FAIL  %0d of %0d outputs unknown after reset", failures, OUTPUTS);
    $finish;
  end

endmodule
