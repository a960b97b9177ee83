// ----------------------------------------------------------------------
// haast_lsu_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------

module haast_lsu_tb;

  import lsu_tb_pkg::*;

  localparam int                 NUM_UNITS = 6;
  localparam bit [31:0]          ID_VALUE  = 32'h4C53_5500 + NUM_UNITS;
  localparam bit [NUM_UNITS-1:0] ALL_UNITS = '1;

  // ----------------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------------

  real  period_ns = 1.176;
  real  pclk_ns   = 10.0;
  real  shift_ns  = 10.0;
  bit   shift_clk = 0;

  logic clk     = 0;
  logic pclk    = 0;
  logic rst_n   = 0;
  logic presetn = 0;

  logic                 iss_valid   = 0;
  logic                 iss_store   = 0;
  logic [1:0]           iss_size    = 0;
  logic                 iss_signed  = 0;
  logic                 iss_reverse = 0;
  logic                 iss_update  = 0;
  logic                 iss_indexed = 0;
  logic [15:0]          iss_imm     = 0;
  logic [4:0]           iss_ra      = 0;
  logic [4:0]           iss_rb      = 0;
  logic [4:0]           iss_rt      = 0;
  wire                  iss_ready;
  wire  [2:0]           iss_unit;
  wire  [NUM_UNITS-1:0] iss_busy;
  wire  [NUM_UNITS-1:0] iss_fault;
  logic [NUM_UNITS-1:0] cancel      = 0;

  wire                  rp0_req;
  wire                  rp1_req;
  wire                  rp2_req;
  wire  [4:0]           rp0_reg;
  wire  [4:0]           rp1_reg;
  wire  [4:0]           rp2_reg;
  logic [2:0]           rp_go       = 0;
  logic [63:0]          rp_data [3] = '{64'd0, 64'd0, 64'd0};
  wire  [2:0]           rp_req      = {rp2_req, rp1_req, rp0_req};
  wire  [4:0]           rp_reg  [3];

  wire                  wp0_valid;
  wire  [4:0]           wp0_reg;
  wire  [2:0]           wp0_unit;
  wire  [63:0]          wp0_data;
  wire                  wp1_valid;
  wire  [4:0]           wp1_reg;
  wire  [2:0]           wp1_unit;
  wire  [63:0]          wp1_data;
  wire  [1:0]           wp_valid    = {wp1_valid, wp0_valid};
  wire  [4:0]           wp_reg  [2];
  wire  [2:0]           wp_unit [2];
  wire  [63:0]          wp_data [2];

  logic                 fill_valid  = 0;
  wire                  fill_ready;
  logic                 fill_evict  = 0;
  logic [6:0]           fill_set    = 0;
  logic [1:0]           fill_way    = 0;
  logic                 fill_beat   = 0;
  logic [30:0]          fill_tag    = 0;
  logic [255:0]         fill_data   = 0;

  wire                  evict_valid;
  logic                 evict_ready = 0;
  wire                  evict_beat;
  wire  [6:0]           evict_set;
  wire  [1:0]           evict_way;
  wire  [30:0]          evict_tag;
  wire                  evict_line_valid;
  wire                  evict_dirty;
  wire  [255:0]         evict_data;
  wire  [298:0]         evict_payload = {evict_beat, evict_set, evict_way, evict_tag,
                                         evict_line_valid, evict_dirty, evict_data};

  wire                  miss_valid;
  logic                 miss_ready  = 0;
  wire  [37:0]          miss_line;

  logic                 apb_psel    = 0;
  logic                 apb_penable = 0;
  logic                 apb_pwrite  = 0;
  logic [11:0]          apb_paddr   = 0;
  logic [31:0]          apb_pwdata  = 0;
  wire  [31:0]          apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;

  logic                 scan_en     = 0;
  logic [8:0]           scan_in     = 0;
  wire  [8:0]           scan_out;

  assign rp_reg[0]  = rp0_reg;
  assign rp_reg[1]  = rp1_reg;
  assign rp_reg[2]  = rp2_reg;
  assign wp_reg[0]  = wp0_reg;
  assign wp_reg[1]  = wp1_reg;
  assign wp_unit[0] = wp0_unit;
  assign wp_unit[1] = wp1_unit;
  assign wp_data[0] = wp0_data;
  assign wp_data[1] = wp1_data;

  haast_lsu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .iss_valid        (iss_valid),
    .iss_ready        (iss_ready),
    .iss_store        (iss_store),
    .iss_size         (iss_size),
    .iss_signed       (iss_signed),
    .iss_reverse      (iss_reverse),
    .iss_update       (iss_update),
    .iss_indexed      (iss_indexed),
    .iss_imm          (iss_imm),
    .iss_ra           (iss_ra),
    .iss_rb           (iss_rb),
    .iss_rt           (iss_rt),
    .iss_unit         (iss_unit),
    .iss_busy         (iss_busy),
    .iss_fault        (iss_fault),
    .rp0_req          (rp0_req),
    .rp0_reg          (rp0_reg),
    .rp0_go           (rp_go[0]),
    .rp0_data         (rp_data[0]),
    .rp1_req          (rp1_req),
    .rp1_reg          (rp1_reg),
    .rp1_go           (rp_go[1]),
    .rp1_data         (rp_data[1]),
    .rp2_req          (rp2_req),
    .rp2_reg          (rp2_reg),
    .rp2_go           (rp_go[2]),
    .rp2_data         (rp_data[2]),
    .cancel           (cancel),
    .wp0_valid        (wp0_valid),
    .wp0_reg          (wp0_reg),
    .wp0_unit         (wp0_unit),
    .wp0_data         (wp0_data),
    .wp1_valid        (wp1_valid),
    .wp1_reg          (wp1_reg),
    .wp1_unit         (wp1_unit),
    .wp1_data         (wp1_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_evict       (fill_evict),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_beat        (fill_beat),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .evict_valid      (evict_valid),
    .evict_ready      (evict_ready),
    .evict_beat       (evict_beat),
    .evict_set        (evict_set),
    .evict_way        (evict_way),
    .evict_tag        (evict_tag),
    .evict_line_valid (evict_line_valid),
    .evict_dirty      (evict_dirty),
    .evict_data       (evict_data),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_line        (miss_line),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // ----------------------------------------------------------------------
  // Run control and reporting
  // ----------------------------------------------------------------------

  string     test_name   = "workload";
  int        seed        = 1;
  lsu_random rng         = new(64'd1);
  longint    cycle       = 0;
  longint    pcycle      = 0;
  longint    cycle_limit = 20000;
  int        errors      = 0;
  bit        scan_hold   = 0;

  int        count_loads     = 0;
  int        count_stores    = 0;
  int        count_cancelled = 0;
  int        count_faults    = 0;
  int        count_fills     = 0;
  int        count_evicts    = 0;
  int        count_misses    = 0;
  int        count_apb       = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 12) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Reference state
  // ----------------------------------------------------------------------

  typedef enum int {PHASE_INIT, PHASE_RUN, PHASE_ENTER, PHASE_RESET, PHASE_CLEAR} phase_t;
  typedef enum int {WAY_INVALID, WAY_VALID, WAY_EVICTING, WAY_FILLING} way_state_t;
  typedef enum int {LINE_REQUESTED, LINE_PRESENT, LINE_WARM} line_state_t;

  // reset sequencing
  phase_t  phase             = PHASE_INIT;
  phase_t  previous_phase    = PHASE_INIT;
  bit      rst_request       = 0;
  longint  reset_fall_cycle  = 0;
  longint  reset_rise_cycle  = -1000;
  bit      clear_done        = 0;
  bit      model_flushed     = 0;
  bit      reset_reported    = 0;
  longint  clear_end_cycle   = 0;
  longint  core_reset_cycles = 0;
  realtime last_not_run_time = 0;

  // register file
  bit [63:0] regs       [32];
  int        lock_count [32];

  // operations
  lsu_op  issue_queue [$];
  lsu_op  offered_op           = null;
  lsu_op  unit_op [NUM_UNITS];
  lsu_op  wait_rp0 [$];
  lsu_op  wait_rp1 [$];
  lsu_op  wait_rp2 [$];
  lsu_op  port_owner [3]       = '{null, null, null};
  bit     port_cancel_skip [3] = '{0, 0, 0};
  lsu_op  active [$];
  lsu_op  history [$];
  int     next_seq             = 0;
  longint last_activity_cycle  = 0;
  longint first_ready_cycle    = 0;
  longint first_accept_cycle   = 0;
  longint first_fill_ready     = 0;
  longint first_fill_accept    = 0;
  int     first_hit_latency    = -1;

  // stimulus controls
  bit     issue_enable     = 1;
  int     issue_pct        = 100;
  int     cancel_permille  = 0;
  int     miss_ready_pct   = 100;
  int     evict_ready_pct  = 100;
  int     fill_gap_max     = 0;
  bit     miss_hold        = 0;

  // next level and committed stores
  bit [63:0] back_memory [longint];
  bit [63:0] overlay     [longint];

  // cache contents
  way_state_t  way_state    [128][4];
  bit [30:0]   way_tag      [128][4];
  bit          way_dirty    [128][4];
  int          way_reserved [128][4];
  longint      way_since    [128][4];
  bit [30:0]   way_written  [128][4];
  line_state_t line_state   [longint];
  bit          touched_line [longint];
  int          miss_count   [longint];
  longint      miss_pending [$];

  // fill and evict ports
  fill_command cmd_queue [$];
  fill_command fill_offer        = null;
  fill_command fill_current      = null;
  bit          fill_accepted_now = 0;
  bit          fill_holding      = 0;
  bit          evict_active      = 0;
  bit [6:0]    evict_set_expect  = 0;
  bit [1:0]    evict_way_expect  = 0;
  bit          evict_next_beat   = 0;
  bit          evict_line_expect = 0;
  longint      evict_done_cycle  = 0;
  longint      fill_low_cycles   = 0;
  bit          beat1_dirty       = 0;
  bit [255:0]  beat1_data        = 0;

  // configuration and error registers
  bit [NUM_UNITS-1:0] enable_now        = '1;
  bit [NUM_UNITS-1:0] enable_alt        = '1;
  bit                 enable_window     = 0;
  longint             enable_window_end = 0;
  bit [1:0]           err_status_model  = 0;
  bit [63:0]          err_ea_model      = 0;
  bit [2:0]           err_unit_model    = 0;
  bit                 err_store_model   = 0;
  bit                 err_update_model  = 0;
  longint             err_count_model   = 0;

  // previous cycle
  bit                 prev_iss_ready     = 0;
  bit [2:0]           prev_iss_unit      = 0;
  bit [NUM_UNITS-1:0] prev_busy          = 0;
  bit [2:0]           prev_rp_req        = 0;
  bit [2:0]           prev_rp_go         = 0;
  bit [4:0]           prev_rp_reg [3]    = '{5'd0, 5'd0, 5'd0};
  bit [1:0]           prev_wp_valid      = 0;
  bit [4:0]           prev_wp_reg [2]    = '{5'd0, 5'd0};
  bit [2:0]           prev_wp_unit [2]   = '{3'd0, 3'd0};
  bit [63:0]          prev_wp_data [2]   = '{64'd0, 64'd0};
  bit                 prev_miss_valid    = 0;
  bit                 prev_miss_ready    = 0;
  bit [37:0]          prev_miss_line     = 0;
  bit                 prev_evict_valid   = 0;
  bit                 prev_evict_ready   = 0;
  bit [298:0]         prev_evict_payload = 0;
  bit                 prev_fill_ready    = 0;
  bit                 prev_fill_accepted = 0;

  // ----------------------------------------------------------------------
  // Address and data arithmetic
  // ----------------------------------------------------------------------

  function automatic bit [63:0] address_of(bit [30:0] tag, int set, int doubleword, int offset);
    return {20'd0, tag, 7'(set), 3'(doubleword), 3'(offset)};
  endfunction

  function automatic bit [37:0] line_of(bit [30:0] tag, int set);
    return {tag, 7'(set)};
  endfunction

  function automatic bit [63:0] back_doubleword(longint doubleword);
    if (back_memory.exists(doubleword))
      return back_memory[doubleword];
    return initial_doubleword(41'(doubleword));
  endfunction

  function automatic bit [63:0] memory_doubleword(longint doubleword);
    if (overlay.exists(doubleword))
      return overlay[doubleword];
    return back_doubleword(doubleword);
  endfunction

  function automatic bit [7:0] memory_byte(bit [63:0] address);
    bit [63:0] value;
    value = memory_doubleword(longint'(address[43:3]));
    return value[8*address[2:0] +: 8];
  endfunction

  function automatic bit [63:0] load_value(lsu_op op);
    bit [63:0] value;
    int        count;
    value = 0;
    count = op.bytes();
    for (int i = 0; i < count; i++) begin
      if (op.reverse)
        value[8*(count-1-i) +: 8] = memory_byte(op.ea + 64'(i));
      else
        value[8*i +: 8] = memory_byte(op.ea + 64'(i));
    end
    if (op.signed_load && count < 8 && value[8*count-1])
      value = value | ~((64'd1 << (8*count)) - 64'd1);
    return value;
  endfunction

  function automatic int find_way(bit [37:0] line);
    for (int w = 0; w < 4; w++)
      if ((way_state[line[6:0]][w] == WAY_VALID || way_state[line[6:0]][w] == WAY_EVICTING) &&
          way_tag[line[6:0]][w] == line[37:7])
        return w;
    return -1;
  endfunction

  function automatic bit line_settled(bit [37:0] line);
    int w;
    w = find_way(line);
    return w >= 0 && way_state[line[6:0]][w] == WAY_VALID && way_since[line[6:0]][w] <= cycle - 12;
  endfunction

  // ----------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------

  function automatic int pick_register(int skip_first, int skip_second);
    int r;
    for (int attempt = 0; attempt < 32; attempt++) begin
      r = rng.below(32);
      if (lock_count[r] == 0 && r != skip_first && r != skip_second)
        return r;
    end
    for (r = 0; r < 32; r++)
      if (lock_count[r] == 0 && r != skip_first && r != skip_second)
        return r;
    return -1;
  endfunction

  // Registers are chosen when the operation is first offered and stay
  // locked until its unit frees, so every go returns the value it was built with
  function automatic bit materialize(lsu_op op);
    int ra;
    int rb;
    int rt;
    ra = pick_register(-1, -1);
    if (ra < 0)
      return 0;
    rb = op.indexed ? pick_register(ra, -1) : rng.below(32);
    if (rb < 0)
      return 0;
    if (!op.store)
      rt = rng.below(32);
    else if (op.rs_is_ra)
      rt = ra;
    else
      rt = pick_register(ra, op.indexed ? rb : -1);
    if (rt < 0)
      return 0;

    op.ra = 5'(ra);
    op.rb = 5'(rb);
    op.rt = 5'(rt);
    regs[ra] = op.ra_value;
    op.locked.push_back(ra);
    if (op.indexed) begin
      regs[rb] = op.rb_value;
      op.locked.push_back(rb);
    end
    if (op.store && !op.rs_is_ra) begin
      regs[rt] = op.rs_value;
      op.locked.push_back(rt);
    end
    foreach (op.locked[i])
      lock_count[op.locked[i]]++;
    op.materialized = 1;
    return 1;
  endfunction

  function automatic void unlock(lsu_op op);
    foreach (op.locked[i])
      lock_count[op.locked[i]]--;
    op.locked.delete();
  endfunction

  // ----------------------------------------------------------------------
  // Read port queues
  // ----------------------------------------------------------------------

  function automatic int waiting_count(int port);
    case (port)
      0:       return wait_rp0.size();
      1:       return wait_rp1.size();
      default: return wait_rp2.size();
    endcase
  endfunction

  function automatic lsu_op waiting_head(int port);
    case (port)
      0:       return wait_rp0[0];
      1:       return wait_rp1[0];
      default: return wait_rp2[0];
    endcase
  endfunction

  function automatic void waiting_push(int port, lsu_op op);
    case (port)
      0:       wait_rp0.push_back(op);
      1:       wait_rp1.push_back(op);
      default: wait_rp2.push_back(op);
    endcase
  endfunction

  function automatic bit waiting_remove(int port, lsu_op op);
    case (port)
      0:
        foreach (wait_rp0[i])
          if (wait_rp0[i] == op) begin
            wait_rp0.delete(i);
            return 1;
          end
      1:
        foreach (wait_rp1[i])
          if (wait_rp1[i] == op) begin
            wait_rp1.delete(i);
            return 1;
          end
      default:
        foreach (wait_rp2[i])
          if (wait_rp2[i] == op) begin
            wait_rp2.delete(i);
            return 1;
          end
    endcase
    return 0;
  endfunction

  // ----------------------------------------------------------------------
  // Operation completion
  // ----------------------------------------------------------------------

  function automatic bit related(lsu_op first, lsu_op second);
    return !first.cancelled && !second.cancelled && !first.fault && !second.fault &&
           (first.store || second.store) && first.overlaps(second);
  endfunction

  // Overlapping accesses complete in program order. A load behind a store
  // completes at least two cycles after it, because it must read the merged L0 entry.
  function automatic void check_order(lsu_op op);
    foreach (active[i]) begin
      if (active[i].seq < op.seq && !active[i].done && related(active[i], op))
        fail($sformatf("%s completed while older overlapping %s is pending",
                       op.describe(), active[i].describe()));
    end
    foreach (history[i]) begin
      if (!history[i].dropped && related(history[i], op)) begin
        if (history[i].seq > op.seq)
          fail($sformatf("younger %s completed before older overlapping %s",
                         history[i].describe(), op.describe()));
        else if (cycle < history[i].done_cycle + ((history[i].store && !op.store) ? 2 : 1))
          fail($sformatf("%s completed %0d cycles after older overlapping %s",
                         op.describe(), cycle - history[i].done_cycle, history[i].describe()));
      end
    end
  endfunction

  function automatic void commit_store(lsu_op op);
    bit [63:0] address;
    bit [63:0] value;
    bit [37:0] line;
    int        way;
    int        count;
    count = op.bytes();
    for (int i = 0; i < count; i++) begin
      address = op.ea + 64'(i);
      value   = memory_doubleword(longint'(address[43:3]));
      value[8*address[2:0] +: 8] = op.reverse ? op.rs_value[8*(count-1-i) +: 8] : op.rs_value[8*i +: 8];
      overlay[longint'(address[43:3])] = value;
      line = address[43:6];
      way  = find_way(line);
      if (way < 0)
        fail($sformatf("%s committed to line %h, which is not in the cache", op.describe(), line));
      else
        way_dirty[line[6:0]][way] = 1;
    end
  endfunction

  function automatic longint cancel_free_cycle(lsu_op op);
    longint free_cycle;
    free_cycle = op.cancel_cycle + 1;
    for (int k = 0; k < 3; k++) begin
      if (op.need[k] && op.presented[k] && op.present_cycle[k] <= op.cancel_cycle) begin
        if (!op.retired[k])
          return 64'h7FFF_FFFF_FFFF_FFFF;
        if (op.go_cycle[k] + 1 > free_cycle)
          free_cycle = op.go_cycle[k] + 1;
      end
    end
    return free_cycle;
  endfunction

  function automatic void retire_op(lsu_op op);
    op.done       = 1;
    op.done_cycle = cycle;
    unlock(op);
    unit_op[op.unit] = null;
    foreach (active[i])
      if (active[i] == op) begin
        active.delete(i);
        break;
      end
    history.push_back(op);
    if (history.size() > 64)
      history.delete(0);
  endfunction

  function automatic void record_errors(lsu_op first, int number);
    if (!err_status_model[0]) begin
      err_status_model[0] = 1;
      if (number > 1)
        err_status_model[1] = 1;
      err_ea_model     = first.ea;
      err_unit_model   = 3'(first.unit);
      err_store_model  = first.store;
      err_update_model = first.update;
    end else begin
      err_status_model[1] = 1;
    end
    err_count_model += number;
    if (err_count_model > 64'hFFFF_FFFF)
      err_count_model = 64'hFFFF_FFFF;
  endfunction

  // ----------------------------------------------------------------------
  // Per-cycle checks
  // ----------------------------------------------------------------------

  function automatic void check_reset_values();
    bit quiet;
    quiet = !iss_ready && iss_unit == 0 && iss_busy == 0 && iss_fault == 0 &&
            rp_req == 0 && rp0_reg == 0 && rp1_reg == 0 && rp2_reg == 0 &&
            wp_valid == 0 && wp0_reg == 0 && wp0_unit == 0 && wp0_data == 0 &&
            wp1_reg == 0 && wp1_unit == 0 && wp1_data == 0 &&
            !fill_ready && !evict_valid && evict_payload == 0 && !miss_valid && miss_line == 0;
    if (!quiet && !reset_reported) begin
      reset_reported = 1;
      fail($sformatf("outputs not at reset values during core reset: ready %b unit %0d busy %b fault %b req %b regs %0d %0d %0d wp %b %0d %0d %h %0d %0d %h fill_ready %b evict %b %h miss %b %h",
                     iss_ready, iss_unit, iss_busy, iss_fault, rp_req, rp0_reg, rp1_reg, rp2_reg, wp_valid,
                     wp0_reg, wp0_unit, wp0_data, wp1_reg, wp1_unit, wp1_data, fill_ready, evict_valid,
                     evict_payload, miss_valid, miss_line));
    end
  endfunction

  function automatic void check_holds();
    if (!iss_ready && iss_unit != prev_iss_unit)
      fail("iss_unit changed while iss_ready was low");
    for (int k = 0; k < 3; k++)
      if (!rp_req[k] && rp_reg[k] != prev_rp_reg[k])
        fail($sformatf("rp%0d_reg changed while rp%0d_req was low", k, k));
    for (int k = 0; k < 2; k++)
      if (!wp_valid[k] && (wp_reg[k] != prev_wp_reg[k] || wp_unit[k] != prev_wp_unit[k] ||
                           wp_data[k] != prev_wp_data[k]))
        fail($sformatf("wp%0d payload changed while wp%0d_valid was low", k, k));
    if (prev_miss_valid && !prev_miss_ready && (!miss_valid || miss_line != prev_miss_line))
      fail("miss request withdrawn or changed before miss_ready");
    if (!miss_valid && miss_line != prev_miss_line)
      fail("miss_line changed while miss_valid was low");
    if (prev_evict_valid && !prev_evict_ready && (!evict_valid || evict_payload != prev_evict_payload))
      fail("evict beat withdrawn or changed before evict_ready");
    if (!evict_valid && evict_payload != prev_evict_payload)
      fail($sformatf("evict payload changed while evict_valid was low: header %h to %h, data %s",
                     prev_evict_payload[298:256], evict_payload[298:256],
                     prev_evict_payload[255:0] == evict_data ? "held" : "changed"));
  endfunction

  function automatic void check_clear();
    bit early;
    early = cycle <= reset_rise_cycle + 129;
    if (iss_busy != 0 || iss_fault != 0 || rp_req != 0 || wp_valid != 0 || evict_valid || miss_valid)
      fail("port active during the tag clear");
    if (fill_ready && early)
      fail("fill_ready high during the tag clear");
    if (iss_ready) begin
      if (early)
        fail($sformatf("iss_ready high %0d cycles after reset release, inside the tag clear",
                       cycle - reset_rise_cycle));
      clear_done        = 1;
      clear_end_cycle   = cycle;
      first_ready_cycle = cycle;
    end else if (cycle == reset_rise_cycle + 135) begin
      fail("iss_ready still low 135 cycles after reset release");
    end
  endfunction

  function automatic bit issue_matches(bit [NUM_UNITS-1:0] enable);
    bit [NUM_UNITS-1:0] free;
    free = ~iss_busy & enable;
    if (free == 0)
      return !iss_ready;
    if (!iss_ready)
      return 0;
    for (int u = 0; u < NUM_UNITS; u++)
      if (free[u])
        return iss_unit == 3'(u);
    return 0;
  endfunction

  function automatic void check_issue_ready();
    if (!issue_matches(enable_now) && !(enable_window && issue_matches(enable_alt)))
      fail($sformatf("iss_ready %b iss_unit %0d, but busy %b and unit_enable %b",
                     iss_ready, iss_unit, iss_busy, enable_now));
  endfunction

  // Unit with an address error in its cycle 2, if any
  function automatic lsu_op fault_in_cycle_2();
    foreach (active[i])
      if (active[i].fault && !active[i].cancelled && active[i].all_retired() &&
          cycle == active[i].last_go() + 2)
        return active[i];
    return null;
  endfunction

  // Requests appear on each port in program order, held until their go
  function automatic void check_read_ports();
    lsu_op     op;
    bit [4:0]  expected;
    for (int k = 0; k < 3; k++) begin
      if (prev_rp_req[k] && !prev_rp_go[k]) begin
        if (!rp_req[k] || rp_reg[k] != prev_rp_reg[k])
          fail($sformatf("rp%0d request for r%0d withdrawn or changed before its go", k, prev_rp_reg[k]));
      end else if (rp_req[k]) begin
        if (waiting_count(k) == 0) begin
          op = fault_in_cycle_2();
          if (op != null)
            fail($sformatf("rp%0d request for r%0d in cycle 2 of %s, which has an address error",
                           k, rp_reg[k], op.describe()));
          else
            fail($sformatf("rp%0d request for r%0d with no unit waiting", k, rp_reg[k]));
          port_owner[k] = null;
        end else begin
          op = waiting_head(k);
          void'(waiting_remove(k, op));
          expected = (k == 0) ? op.ra : (k == 1) ? op.rb : op.rt;
          if (rp_reg[k] != expected)
            fail($sformatf("rp%0d requests r%0d, expected r%0d for %s", k, rp_reg[k], expected, op.describe()));
          op.presented[k]     = 1;
          op.present_cycle[k] = cycle;
          port_owner[k]       = op;
        end
      end else if (waiting_count(k) > 0 && !port_cancel_skip[k]) begin
        op = waiting_head(k);
        fail($sformatf("rp%0d idle while %s waits", k, op.describe()));
      end
      port_cancel_skip[k] = 0;
    end
  endfunction

  function automatic void check_units();
    lsu_op              finished [$];
    lsu_op              op;
    lsu_op              first_fault;
    bit [NUM_UNITS-1:0] expect_fault;
    bit                 expect_write [2];
    bit [4:0]           expect_reg   [2];
    bit [2:0]           expect_unit  [2];
    bit [63:0]          expect_data  [2];
    string              expect_who   [2];
    int                 fault_number;

    expect_fault = 0;
    fault_number = 0;
    first_fault  = null;
    for (int k = 0; k < 2; k++) begin
      expect_write[k] = 0;
      expect_reg[k]   = 0;
      expect_unit[k]  = 0;
      expect_data[k]  = 0;
      expect_who[k]   = "";
    end

    // busy edges
    for (int u = 0; u < NUM_UNITS; u++) begin
      bit fresh = 0;
      op = unit_op[u];
      if (op != null)
        fresh = op.accept_cycle == cycle - 1;
      if (fresh) begin
        if (!iss_busy[u])
          fail($sformatf("iss_busy[%0d] low in the cycle after %s was accepted", u, op.describe()));
      end else if (iss_busy[u] && !prev_busy[u]) begin
        fail($sformatf("iss_busy[%0d] rose with no operation accepted", u));
      end
      if (!iss_busy[u] && prev_busy[u]) begin
        if (op == null)
          fail($sformatf("iss_busy[%0d] fell on a free unit", u));
        else
          finished.push_back(op);
      end else if (op != null && iss_busy[u]) begin
        if (op.flagged) begin
        end else if (op.cancelled && cycle >= cancel_free_cycle(op)) begin
          op.flagged = 1;
          fail($sformatf("%s still busy %0d cycles after its cancel", op.describe(), cycle - op.cancel_cycle));
        end else if (!op.cancelled && op.fault && op.all_retired() && cycle >= op.last_go() + 3) begin
          op.flagged = 1;
          fail($sformatf("%s has an address error but its unit did not free at the end of cycle 2", op.describe()));
        end else if (!op.cancelled && op.isolated && op.all_retired() && cycle >= op.last_go() + 5) begin
          op.flagged = 1;
          fail($sformatf("%s without contention not done 4 cycles after its last go", op.describe()));
        end else if (cycle - op.accept_cycle > 4000) begin
          op.flagged = 1;
          fail($sformatf("%s busy for 4000 cycles", op.describe()));
        end
      end
    end
    for (int i = 1; i < finished.size(); i++)
      for (int j = i; j > 0 && finished[j].seq < finished[j-1].seq; j--) begin
        op            = finished[j];
        finished[j]   = finished[j-1];
        finished[j-1] = op;
      end

    // outcomes in program order
    foreach (finished[i]) begin
      op = finished[i];
      if (op.cancelled) begin
        count_cancelled++;
        if (cycle != cancel_free_cycle(op))
          fail($sformatf("%s cancelled in cycle %0d freed in cycle %0d, expected %0d",
                         op.describe(), op.cancel_cycle, cycle, cancel_free_cycle(op)));
      end else if (op.fault) begin
        count_faults++;
        if (!op.all_retired() || cycle != op.last_go() + 3)
          fail($sformatf("%s freed %0d cycles after its last go, expected 3 for an address error",
                         op.describe(), cycle - op.last_go()));
        expect_fault[op.unit] = 1;
        if (fault_number == 0)
          first_fault = op;
        else if (op.unit < first_fault.unit)
          first_fault = op;
        fault_number++;
      end else begin
        if (!op.all_retired())
          fail($sformatf("%s freed before all its operands were read", op.describe()));
        else if (cycle < op.last_go() + 5)
          fail($sformatf("%s done %0d cycles after its last go, fewer than 5", op.describe(), cycle - op.last_go()));
        else if (op.isolated && cycle != op.last_go() + 5)
          fail($sformatf("%s without contention done %0d cycles after its last go, expected 5",
                         op.describe(), cycle - op.last_go()));
        if (op.isolated && !op.store && first_hit_latency < 0)
          first_hit_latency = int'(cycle - 1 - op.last_go());
        check_order(op);
        if (!op.store) begin
          count_loads++;
          if (expect_write[0])
            fail($sformatf("%s and %s both need write port 0 in one cycle", expect_who[0], op.describe()));
          expect_write[0] = 1;
          expect_reg[0]   = op.rt;
          expect_unit[0]  = 3'(op.unit);
          expect_data[0]  = load_value(op);
          expect_who[0]   = op.describe();
        end else begin
          count_stores++;
          commit_store(op);
        end
        if (op.update) begin
          if (expect_write[1])
            fail($sformatf("%s and %s both need write port 1 in one cycle", expect_who[1], op.describe()));
          expect_write[1] = 1;
          expect_reg[1]   = op.ra;
          expect_unit[1]  = 3'(op.unit);
          expect_data[1]  = op.ea;
          expect_who[1]   = op.describe();
        end
      end
      retire_op(op);
    end

    // write ports and fault pulses
    for (int k = 0; k < 2; k++) begin
      if (wp_valid[k] && !expect_write[k])
        fail($sformatf("unexpected write on wp%0d: r%0d unit %0d data %h", k, wp_reg[k], wp_unit[k], wp_data[k]));
      else if (!wp_valid[k] && expect_write[k])
        fail($sformatf("no write on wp%0d for %s", k, expect_who[k]));
      else if (wp_valid[k] && (wp_reg[k] != expect_reg[k] || wp_unit[k] != expect_unit[k] ||
                               wp_data[k] != expect_data[k]))
        fail($sformatf("wp%0d wrote r%0d unit %0d data %h, expected r%0d unit %0d data %h for %s",
                       k, wp_reg[k], wp_unit[k], wp_data[k], expect_reg[k], expect_unit[k],
                       expect_data[k], expect_who[k]));
    end
    if (iss_fault != expect_fault)
      fail($sformatf("iss_fault %b, expected %b", iss_fault, expect_fault));
    if (fault_number > 0)
      record_errors(first_fault, fault_number);
  endfunction

  function automatic void check_fill_port();
    if (prev_fill_accepted && fill_ready)
      fail("fill_ready high in the cycle after a command was accepted");
    if (evict_active && fill_ready)
      fail("fill_ready high before the EVICT's second beat was taken");
    if (phase == PHASE_RUN && previous_phase == PHASE_RUN && prev_fill_ready && !fill_ready && !prev_fill_accepted)
      fail("fill_ready fell with no command accepted");
    if (fill_ready) begin
      fill_holding = 0;
      if (fill_current != null) begin
        fill_current.done_cycle = cycle;
        fill_current            = null;
      end
    end
    if (fill_ready && first_fill_ready <= reset_rise_cycle)
      first_fill_ready = cycle;
    if (cycle == reset_rise_cycle + 135 && first_fill_ready <= reset_rise_cycle)
      fail("fill_ready still low 135 cycles after reset release");
    fill_low_cycles = (fill_ready || phase != PHASE_RUN) ? 0 : fill_low_cycles + 1;
    if (fill_low_cycles == 1500)
      fail("fill_ready low for 1500 cycles");
  endfunction

  function automatic void check_evict_port();
    bit [37:0] line;
    bit [63:0] expected;
    if (!evict_valid)
      return;
    if (!evict_active) begin
      fail($sformatf("evict beat %0d for set %0d way %0d with no EVICT command", evict_beat, evict_set, evict_way));
      return;
    end
    line = {way_tag[evict_set_expect][evict_way_expect], evict_set_expect};
    if (evict_beat != evict_next_beat || evict_set != evict_set_expect || evict_way != evict_way_expect ||
        evict_line_valid != evict_line_expect || evict_dirty != way_dirty[evict_set_expect][evict_way_expect])
      fail($sformatf("evict beat %0d set %0d way %0d valid %b dirty %b, expected beat %0d set %0d way %0d valid %b dirty %b",
                     evict_beat, evict_set, evict_way, evict_line_valid, evict_dirty, evict_next_beat,
                     evict_set_expect, evict_way_expect, evict_line_expect,
                     way_dirty[evict_set_expect][evict_way_expect]));
    if (!evict_line_expect && evict_tag != way_written[evict_set_expect][evict_way_expect])
      fail($sformatf("evict tag %h of an invalid way, expected the last tag written %h",
                     evict_tag, way_written[evict_set_expect][evict_way_expect]));
    if (evict_line_expect) begin
      if (evict_tag != line[37:7])
        fail($sformatf("evict tag %h, expected %h", evict_tag, line[37:7]));
      for (int i = 0; i < 4; i++) begin
        expected = memory_doubleword(longint'({line, evict_next_beat, 2'(i)}));
        if (evict_data[64*i +: 64] != expected)
          fail($sformatf("evicted line %h doubleword %0d is %h, expected %h",
                         line, 4*evict_next_beat + i, evict_data[64*i +: 64], expected));
      end
    end
  endfunction

  function automatic void track_activity();
    if (iss_busy != 0 || cmd_queue.size() > 0 || evict_active || fill_holding || miss_valid ||
        miss_pending.size() > 0 || !fill_ready)
      last_activity_cycle = cycle;
    if (cmd_queue.size() > 0 || evict_active || fill_holding || miss_valid || !fill_ready)
      foreach (active[i])
        active[i].isolated = 0;
    if (enable_window && enable_window_end != 0 && cycle > enable_window_end)
      enable_window = 0;
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  function automatic void prepare_command(fill_command command);
    longint doubleword;
    bit [63:0] junk;
    // The tag is ignored outside FILL beat 1. Half the commands carry the
    // line's own tag there, as a miss handler may, and half carry another.
    junk = rng.next64();
    command.plain_tag = junk[1];
    if (command.evict) begin
      command.data = {4{rng.next64()}};
      command.beat = junk[0];
    end else begin
      for (int i = 0; i < 4; i++) begin
        doubleword = longint'({command.tag, command.set, command.beat, 2'(i)});
        if (overlay.exists(doubleword))
          fail($sformatf("fill of doubleword %h that holds uncommitted data", doubleword));
        command.data[64*i +: 64] = back_doubleword(doubleword);
      end
    end
    command.prepared = 1;
  endfunction

  function automatic void drive_issue();
    lsu_op op;
    op = null;
    offered_op = null;
    if (issue_queue.size() > 0 && issue_enable && cycle >= issue_queue[0].not_before) begin
      op = issue_queue[0];
      if (!op.materialized && issue_pct < 100 && !rng.chance(issue_pct))
        op = null;
      else if (!op.materialized && !materialize(op))
        op = null;
    end
    if (op != null) begin
      iss_valid   = 1;
      iss_store   = op.store;
      iss_size    = op.size;
      iss_signed  = op.signed_load;
      iss_reverse = op.reverse;
      iss_update  = op.update;
      iss_indexed = op.indexed;
      iss_imm     = op.imm;
      iss_ra      = op.ra;
      iss_rb      = op.rb;
      iss_rt      = op.rt;
      offered_op  = op;
    end else begin
      {iss_store, iss_size, iss_signed, iss_reverse, iss_update, iss_indexed, iss_imm,
       iss_ra, iss_rb, iss_rt} = 38'(rng.next64());
      iss_valid = 0;
    end
  endfunction

  function automatic void drive_cancel();
    lsu_op op;
    cancel = 0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      op = unit_op[u];
      if (op != null)
        if (op.cancel_offset != NONE && cycle == op.accept_cycle + 1 + op.cancel_offset)
          cancel[u] = 1;
      if (cancel_permille > 0 && rng.below(1000) < cancel_permille)
        cancel[u] = 1;
    end
    if (offered_op != null)
      if (offered_op.cancel_offset == -1 && iss_ready && iss_unit < NUM_UNITS)
        cancel[iss_unit] = 1;
  endfunction

  function automatic void drive_read_ports();
    lsu_op owner;
    bit    go;
    for (int k = 0; k < 3; k++) begin
      go = 0;
      if (rp_req[k] && phase != PHASE_RESET && phase != PHASE_INIT) begin
        owner = port_owner[k];
        go    = 1;
        if (owner != null)
          go = cycle - owner.present_cycle[k] >= owner.go_delay[k];
      end
      rp_go[k]   = go;
      rp_data[k] = go ? regs[rp_reg[k]] : rng.next64();
    end
  endfunction

  function automatic void drive_fill();
    fill_command command;
    fill_offer = null;
    if (cmd_queue.size() > 0 && !evict_active && cycle >= cmd_queue[0].not_before &&
        phase != PHASE_RESET && phase != PHASE_INIT) begin
      command = cmd_queue[0];
      if (!command.prepared)
        prepare_command(command);
      fill_valid = 1;
      fill_evict = command.evict;
      fill_set   = command.set;
      fill_way   = command.way;
      fill_beat  = command.beat;
      if (!command.evict && command.beat)
        fill_tag = command.tag;
      else if (command.plain_tag)
        fill_tag = command.evict ? way_tag[command.set][command.way] : command.tag;
      else
        fill_tag = command.tag ^ 31'h2AAA_5555;
      fill_data  = command.data;
      fill_offer = command;
      foreach (active[i])
        active[i].isolated = 0;
    end else begin
      fill_valid = 0;
      {fill_evict, fill_set, fill_way, fill_beat, fill_tag} = 42'(rng.next64());
      fill_data = {4{rng.next64()}};
    end
  endfunction

  function automatic void enqueue_command(bit evict, bit [6:0] set, bit [1:0] way, bit beat, bit [30:0] tag);
    fill_command command;
    command = new();
    command.evict = evict;
    command.set   = set;
    command.way   = way;
    command.beat  = beat;
    command.tag   = tag;
    command.gap   = fill_gap_max > 0 ? rng.below(fill_gap_max + 1) : 0;
    command.not_before = cmd_queue.size() == 0 ? cycle + command.gap : 0;
    way_reserved[set][way]++;
    cmd_queue.push_back(command);
  endfunction

  function automatic void enqueue_line_fill(bit [37:0] line, int way);
    enqueue_command(0, line[6:0], 2'(way), 0, line[37:7]);
    enqueue_command(0, line[6:0], 2'(way), 1, line[37:7]);
  endfunction

  // Serve the oldest miss: an invalid way if one is free, else evict a valid one
  function automatic void schedule_misses();
    bit [37:0] line;
    int        candidates [$];
    int        invalid [$];
    int        way;
    if (miss_hold || miss_pending.size() == 0 || phase == PHASE_RESET)
      return;
    line = miss_pending[0];
    for (int w = 0; w < 4; w++) begin
      if (way_reserved[line[6:0]][w] == 0 &&
          (way_state[line[6:0]][w] == WAY_VALID || way_state[line[6:0]][w] == WAY_INVALID)) begin
        candidates.push_back(w);
        if (way_state[line[6:0]][w] == WAY_INVALID)
          invalid.push_back(w);
      end
    end
    if (candidates.size() == 0)
      return;
    way = invalid.size() > 0 ? invalid[rng.below(invalid.size())] : candidates[rng.below(candidates.size())];
    if (way_state[line[6:0]][way] == WAY_VALID)
      enqueue_command(1, line[6:0], 2'(way), 0, 0);
    enqueue_line_fill(line, way);
    miss_pending.delete(0);
  endfunction

  function automatic void drive_inputs();
    if (rst_n != rst_request) begin
      rst_n = rst_request;
      if (!rst_n)
        reset_fall_cycle = cycle;
      else
        reset_rise_cycle = cycle;
    end
    drive_issue();
    drive_cancel();
    drive_read_ports();
    drive_fill();
    schedule_misses();
    miss_ready  = rng.chance(miss_ready_pct);
    evict_ready = rng.chance(evict_ready_pct);

    // no transfers during a scan shift
    if (scan_hold) begin
      iss_valid   = 0;
      offered_op  = null;
      cancel      = 0;
      rp_go       = 0;
      fill_valid  = 0;
      fill_offer  = null;
      miss_ready  = 0;
      evict_ready = 0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Handshakes of this cycle
  // ----------------------------------------------------------------------

  function automatic void accept_operation(lsu_op op);
    int  u;
    bit  alone;
    u     = int'(iss_unit);
    alone = active.size() == 0 && cycle - last_activity_cycle >= 12 && cmd_queue.size() == 0 &&
            !evict_active && !fill_holding && fill_ready && miss_pending.size() == 0 && !miss_valid;
    issue_queue.delete(0);
    if (u >= NUM_UNITS) begin
      fail($sformatf("iss_unit %0d out of range", u));
      return;
    end
    op.seq          = next_seq++;
    op.unit         = u;
    op.accept_cycle = cycle;
    if (first_accept_cycle < first_ready_cycle)
      first_accept_cycle = cycle;
    if (unit_op[u] != null)
      fail($sformatf("%s accepted into unit %0d, which holds %s", op.describe(), u, unit_op[u].describe()));
    op.isolated = alone && !op.fault && line_settled(op.ea[43:6]) &&
                  (!op.split() || line_settled(op.last_doubleword() >> 3));
    foreach (active[i])
      active[i].isolated = 0;
    unit_op[u] = op;
    active.push_back(op);
    for (int k = 0; k < 3; k++)
      if (op.need[k])
        waiting_push(k, op);
    if (!op.fault) begin
      touched_line[longint'(op.ea[43:6])] = 1;
      touched_line[longint'(op.last_doubleword() >> 3)] = 1;
    end
  endfunction

  function automatic void accept_fill(fill_command command);
    bit [37:0] line;
    line = {command.tag, command.set};
    cmd_queue.delete(0);
    if (first_fill_accept < first_fill_ready)
      first_fill_accept = cycle;
    if (cmd_queue.size() > 0)
      cmd_queue[0].not_before = cycle + 1 + cmd_queue[0].gap;
    fill_holding         = 1;
    fill_accepted_now    = 1;
    fill_current         = command;
    command.accept_cycle = cycle;
    if (command.evict) begin
      count_evicts++;
      evict_active      = 1;
      evict_set_expect  = command.set;
      evict_way_expect  = command.way;
      evict_next_beat   = 0;
      evict_line_expect = way_state[command.set][command.way] == WAY_VALID;
      if (evict_line_expect) begin
        way_state[command.set][command.way] = WAY_EVICTING;
        line_state.delete(longint'({way_tag[command.set][command.way], command.set}));
      end
    end else begin
      count_fills++;
      way_reserved[command.set][command.way]--;
      way_tag[command.set][command.way]   = command.tag;
      way_dirty[command.set][command.way] = 0;
      if (!command.beat) begin
        way_state[command.set][command.way] = WAY_FILLING;
      end else begin
        way_state[command.set][command.way]   = WAY_VALID;
        way_since[command.set][command.way]   = cycle;
        way_written[command.set][command.way] = command.tag;
        line_state[longint'(line)]            = LINE_PRESENT;
      end
    end
  endfunction

  function automatic void accept_evict_beat();
    bit [37:0] line;
    longint    doubleword;
    line = {way_tag[evict_set_expect][evict_way_expect], evict_set_expect};
    if (evict_line_expect && way_dirty[evict_set_expect][evict_way_expect])
      for (int i = 0; i < 4; i++) begin
        doubleword = longint'({line, evict_next_beat, 2'(i)});
        back_memory[doubleword] = memory_doubleword(doubleword);
      end
    if (!evict_next_beat) begin
      evict_next_beat = 1;
      return;
    end
    beat1_dirty = evict_dirty;
    beat1_data  = evict_data;
    if (evict_line_expect)
      for (int i = 0; i < 8; i++)
        overlay.delete(longint'({line, 3'(i)}));
    way_state[evict_set_expect][evict_way_expect] = WAY_INVALID;
    way_dirty[evict_set_expect][evict_way_expect] = 0;
    way_reserved[evict_set_expect][evict_way_expect]--;
    evict_active     = 0;
    evict_done_cycle = cycle;
  endfunction

  function automatic int outstanding_lines();
    int count;
    count = 0;
    foreach (line_state[line])
      if (line_state[line] == LINE_REQUESTED)
        count++;
    return count;
  endfunction

  function automatic void accept_miss();
    longint line;
    line = longint'(miss_line);
    count_misses++;
    if (!miss_count.exists(line))
      miss_count[line] = 0;
    miss_count[line]++;
    if (!touched_line.exists(line))
      fail($sformatf("miss request for line %h, which no access needs", miss_line));
    else if (line_state.exists(line) && line_state[line] == LINE_REQUESTED)
      fail($sformatf("second miss request for outstanding line %h", miss_line));
    else if (line_state.exists(line) && line_state[line] == LINE_PRESENT)
      fail($sformatf("miss request for line %h, which is in the cache", miss_line));
    else if (!line_state.exists(line)) begin
      line_state[line] = LINE_REQUESTED;
      miss_pending.push_back(line);
      if (outstanding_lines() > 8)
        fail($sformatf("miss request for line %h with eight lines outstanding", miss_line));
    end
    foreach (active[i])
      active[i].isolated = 0;
  endfunction

  function automatic void accept_handshakes();
    lsu_op op;

    // cancels
    for (int u = 0; u < NUM_UNITS; u++) begin
      op = unit_op[u];
      if (cancel[u] && iss_busy[u] && op != null)
        if (!op.cancelled) begin
          op.cancelled    = 1;
          op.cancel_cycle = cycle;
          for (int k = 0; k < 3; k++)
            if (waiting_remove(k, op))
              port_cancel_skip[k] = 1;
        end
    end

    // read port gos
    for (int k = 0; k < 3; k++)
      if (rp_req[k] && rp_go[k]) begin
        if (port_owner[k] != null) begin
          port_owner[k].retired[k]  = 1;
          port_owner[k].go_cycle[k] = cycle;
        end
        port_owner[k] = null;
      end

    if (iss_valid && iss_ready && offered_op != null)
      accept_operation(offered_op);

    fill_accepted_now = 0;
    if (fill_valid && fill_ready && fill_offer != null)
      accept_fill(fill_offer);

    if (evict_valid && evict_ready && evict_active)
      accept_evict_beat();

    if (miss_valid && miss_ready)
      accept_miss();
  endfunction

  // ----------------------------------------------------------------------
  // Core reset of the reference
  // ----------------------------------------------------------------------

  // Undrained stores and dirty lines are lost, so memory falls back to the next level
  function automatic void flush_model();
    model_flushed  = 1;
    clear_done     = 0;
    reset_reported = 0;
    foreach (active[i]) begin
      active[i].dropped = 1;
      active[i].done    = 1;
      unlock(active[i]);
    end
    active.delete();
    history.delete();
    for (int u = 0; u < NUM_UNITS; u++)
      unit_op[u] = null;
    wait_rp0.delete();
    wait_rp1.delete();
    wait_rp2.delete();
    for (int k = 0; k < 3; k++) begin
      port_owner[k]       = null;
      port_cancel_skip[k] = 0;
    end
    overlay.delete();
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++) begin
        way_state[s][w]    = WAY_INVALID;
        way_tag[s][w]      = 0;
        way_dirty[s][w]    = 0;
        way_reserved[s][w] = 0;
        way_since[s][w]    = 0;
        way_written[s][w]  = 0;
      end
    line_state.delete();
    miss_pending.delete();
    cmd_queue.delete();
    evict_active     = 0;
    fill_holding     = 0;
    fill_current     = null;
    enable_now       = ALL_UNITS;
    enable_alt       = ALL_UNITS;
    enable_window    = 0;
    err_status_model = 0;
    err_ea_model     = 0;
    err_unit_model   = 0;
    err_store_model  = 0;
    err_update_model = 0;
    err_count_model  = 0;
  endfunction

  function automatic void update_phase();
    previous_phase = phase;
    if (cycle < 3)
      phase = PHASE_INIT;
    else if (!rst_n)
      phase = (cycle >= reset_fall_cycle + 3) ? PHASE_RESET : PHASE_ENTER;
    else if (cycle <= reset_rise_cycle + 2)
      phase = PHASE_RESET;
    else if (!clear_done)
      phase = PHASE_CLEAR;
    else
      phase = PHASE_RUN;
  endfunction

  function automatic void save_previous();
    prev_iss_ready     = iss_ready;
    prev_iss_unit      = iss_unit;
    prev_busy          = iss_busy;
    prev_rp_req        = rp_req;
    prev_rp_go         = rp_go;
    prev_wp_valid      = wp_valid;
    prev_miss_valid    = miss_valid;
    prev_miss_ready    = miss_ready;
    prev_miss_line     = miss_line;
    prev_evict_valid   = evict_valid;
    prev_evict_ready   = evict_ready;
    prev_evict_payload = evict_payload;
    prev_fill_ready    = fill_ready;
    prev_fill_accepted = fill_accepted_now;
    for (int k = 0; k < 3; k++)
      prev_rp_reg[k] = rp_reg[k];
    for (int k = 0; k < 2; k++) begin
      prev_wp_reg[k]  = wp_reg[k];
      prev_wp_unit[k] = wp_unit[k];
      prev_wp_data[k] = wp_data[k];
    end
  endfunction

  function automatic void core_step();
    update_phase();
    if (phase != PHASE_RUN)
      last_not_run_time = $realtime;
    if (phase == PHASE_ENTER || phase == PHASE_RESET)
      core_reset_cycles++;

    // Outputs are not judged from a scan shift until the resets have acted
    fill_accepted_now = 0;
    if (scan_hold) begin
      if (phase == PHASE_RESET && !model_flushed)
        flush_model();
    end else if (phase == PHASE_RESET) begin
      if (!model_flushed)
        flush_model();
      check_reset_values();
    end else if (phase != PHASE_INIT) begin
      model_flushed = 0;
      if (previous_phase != PHASE_INIT)
        check_holds();
      if (phase == PHASE_CLEAR)
        check_clear();
      if (phase != PHASE_CLEAR || clear_done)
        check_issue_ready();
      check_read_ports();
      check_units();
      check_fill_port();
      check_evict_port();
      track_activity();
    end

    drive_inputs();
    if (phase != PHASE_INIT && phase != PHASE_RESET && !scan_hold)
      accept_handshakes();
    save_previous();

    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // APB master and monitor
  // ----------------------------------------------------------------------

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_COMPLETE} apb_state_t;

  apb_state_t  apb_state         = APB_IDLE;
  apb_transfer apb_queue [$];
  apb_transfer apb_current       = null;
  bit          apb_reset_request = 0;
  longint      apb_fall_pcycle   = 0;
  longint      apb_rise_pcycle   = -1000;
  int          apb_wait          = 0;
  bit          apb_last_write    = 0;

  function automatic bit core_quiet_since(realtime start);
    return start - last_not_run_time > 60.0 && phase == PHASE_RUN;
  endfunction

  function automatic void apb_complete(apb_transfer transfer);
    transfer.rdata      = apb_prdata;
    transfer.error      = apb_pslverr;
    transfer.count_high = err_count_model;
    transfer.core_quiet = transfer.core_quiet && last_not_run_time < transfer.start_time;
    count_apb++;
    if (transfer.write && transfer.address == 12'h004) begin
      if (!transfer.error)
        enable_now = transfer.wdata[NUM_UNITS-1:0];
      enable_window_end = cycle + 3;
    end
    if (transfer.write && !transfer.error && transfer.address == 12'h00C)
      err_status_model = err_status_model & ~transfer.wdata[1:0];
    if (transfer.write && !transfer.error && transfer.address == 12'h01C)
      err_count_model = 0;
  endfunction

  function automatic void apb_step();
    bit edge_window;
    edge_window = pcycle < 3 || (!presetn && pcycle < apb_fall_pcycle + 3);

    // Signals change at the falling edge, so a check in SETUP already falls
    // in the first access cycle, where a zero-wait pready is legal. A transfer
    // abandoned by presetn may still complete while the reset is synchronized.
    if (!scan_hold) begin
      if (!edge_window && apb_pready && apb_state != APB_SETUP && apb_state != APB_ACCESS)
        fail("apb_pready outside an access phase");
      if (pcycle >= 3 && apb_prdata != 0 && !(apb_pready && !apb_last_write))
        fail($sformatf("apb_prdata %h outside the pready cycle of a read", apb_prdata));
      if (pcycle >= 3 && apb_pslverr && !apb_pready)
        fail("apb_pslverr outside pready");
    end

    // APB reset abandons the transfer in progress
    if (presetn != apb_reset_request) begin
      presetn = apb_reset_request;
      if (!presetn) begin
        apb_fall_pcycle = pcycle;
        if (apb_current != null) begin
          apb_current.abandoned = 1;
          apb_current.done      = 1;
          apb_current           = null;
        end
        apb_state = APB_IDLE;
      end else begin
        apb_rise_pcycle = pcycle;
      end
    end

    // master
    case (apb_state)
      APB_SETUP: begin
        apb_penable = 1;
        apb_wait    = 0;
        if (apb_pready) begin
          apb_complete(apb_current);
          apb_state = APB_COMPLETE;
        end else begin
          apb_state = APB_ACCESS;
        end
      end
      APB_ACCESS: begin
        if (apb_pready) begin
          apb_complete(apb_current);
          apb_state = APB_COMPLETE;
        end else if (++apb_wait == 400) begin
          fail($sformatf("APB transfer to %h without pready for 400 cycles", apb_current.address));
        end
      end
      APB_COMPLETE: begin
        apb_current.done = 1;
        apb_current      = null;
        apb_state        = APB_IDLE;
      end
      default: ;
    endcase
    if (apb_state == APB_IDLE) begin
      if (presetn && apb_queue.size() > 0) begin
        apb_current            = apb_queue[0];
        apb_queue.delete(0);
        apb_current.start_time = $realtime;
        apb_current.count_low  = err_count_model;
        apb_current.core_quiet = core_quiet_since($realtime);
        if (apb_current.write && apb_current.address == 12'h004) begin
          enable_alt        = apb_current.wdata[NUM_UNITS-1:0];
          enable_window     = 1;
          enable_window_end = 0;
        end
        apb_psel       = 1;
        apb_penable    = 0;
        apb_last_write = apb_current.write;
        apb_pwrite     = apb_current.write;
        apb_paddr   = apb_current.address;
        apb_pwdata  = apb_current.write ? apb_current.wdata : 32'(rng.next64());
        apb_state   = APB_SETUP;
      end else begin
        apb_psel    = 0;
        apb_penable = 0;
        {apb_pwrite, apb_paddr, apb_pwdata} = 45'(rng.next64());
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Clocks and per-cycle processes
  // ----------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((shift_clk ? shift_ns : period_ns) / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.3);
    forever begin
      #(pclk_ns / 2.0);
      pclk = ~pclk;
    end
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    core_step();
  end

  always @(negedge pclk) begin
    pcycle = pcycle + 1;
    apb_step();
  end

  // ----------------------------------------------------------------------
  // Test support
  // ----------------------------------------------------------------------

  function automatic bit quiet_now();
    return issue_queue.size() == 0 && active.size() == 0 && cmd_queue.size() == 0 && !evict_active &&
           miss_pending.size() == 0 && !prev_miss_valid && prev_fill_ready && phase == PHASE_RUN;
  endfunction

  task automatic wait_quiet(int settle);
    int stable;
    int waited;
    stable = 0;
    waited = 0;
    while (stable < settle) begin
      @(posedge clk);
      stable = quiet_now() ? stable + 1 : 0;
      if (++waited == 30000) begin
        fail("machine did not go quiet within 30000 cycles");
        $finish;
      end
    end
  endtask

  task automatic wait_op(lsu_op op);
    int waited;
    waited = 0;
    while (!op.done) begin
      @(posedge clk);
      if (++waited == 8000) begin
        fail($sformatf("%s not done after 8000 cycles", op.describe()));
        $finish;
      end
    end
  endtask

  task automatic wait_ops(lsu_op ops [$]);
    foreach (ops[i])
      wait_op(ops[i]);
  endtask

  task automatic run_alone(lsu_op op);
    wait_quiet(14);
    issue_queue.push_back(op);
    wait_op(op);
  endtask

  function automatic lsu_op make_op(bit store, int size, bit [63:0] ea);
    lsu_op     op;
    bit [63:0] choice;
    op     = new();
    choice = rng.next64();
    op.store       = store;
    op.size        = 2'(size);
    op.signed_load = choice[0];
    op.reverse     = choice[1];
    op.indexed     = choice[2];
    op.imm         = choice[31:16];
    op.rb_value    = choice[3] ? 64'(rng.below(4096)) - 64'd2048 : rng.next64();
    op.rs_value    = rng.next64();
    op.aim(ea);
    return op;
  endfunction

  function automatic int free_way(bit [6:0] set);
    for (int w = 0; w < 4; w++)
      if (way_state[set][w] == WAY_INVALID && way_reserved[set][w] == 0)
        return w;
    return -1;
  endfunction

  // Preload a line through FILL commands, with no request from the block
  task automatic warm_line(bit [37:0] line);
    int way;
    way = free_way(line[6:0]);
    if (way < 0) begin
      for (int w = 0; w < 4 && way < 0; w++)
        if (way_state[line[6:0]][w] == WAY_VALID && way_reserved[line[6:0]][w] == 0)
          way = w;
      if (way < 0) begin
        fail($sformatf("no way in set %0d to preload line %h", line[6:0], line));
        return;
      end
      enqueue_command(1, line[6:0], 2'(way), 0, 0);
    end
    line_state[longint'(line)] = LINE_WARM;
    enqueue_line_fill(line, way);
  endtask

  task automatic evict_line(bit [37:0] line);
    int way;
    way = find_way(line);
    if (way < 0) begin
      fail($sformatf("line %h is not in the cache", line));
      return;
    end
    enqueue_command(1, line[6:0], 2'(way), 0, 0);
  endtask

  // Preload a line into a chosen way, evicting what it holds
  task automatic warm_line_way(bit [37:0] line, int way);
    if (way_reserved[line[6:0]][way] != 0 || way_state[line[6:0]][way] == WAY_FILLING ||
        way_state[line[6:0]][way] == WAY_EVICTING || (find_way(line) >= 0 && find_way(line) != way)) begin
      fail($sformatf("cannot preload line %h into way %0d of set %0d", line, way, line[6:0]));
      return;
    end
    if (way_state[line[6:0]][way] == WAY_VALID)
      enqueue_command(1, line[6:0], 2'(way), 0, 0);
    line_state[longint'(line)] = LINE_WARM;
    enqueue_line_fill(line, way);
  endtask

  function automatic lsu_op narrow_store(bit [63:0] doubleword_address);
    int size;
    size = rng.below(3);
    return make_op(1, size, doubleword_address + 64'((rng.below(8) >> size) << size));
  endfunction

  // Cancel in the next cycle
  function automatic void cancel_now(lsu_op op);
    op.cancel_offset = int'(cycle - op.accept_cycle);
  endfunction

  task automatic wait_accepted(lsu_op op);
    int waited;
    waited = 0;
    while (op.unit < 0) begin
      @(posedge clk);
      if (++waited == 2000) begin
        fail($sformatf("%s not accepted after 2000 cycles", op.describe()));
        $finish;
      end
    end
  endtask

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    apb_transfer transfer;
    int          waited;
    transfer = new(write, address, wdata);
    waited   = 0;
    apb_queue.push_back(transfer);
    while (!transfer.done) begin
      @(posedge pclk);
      if (++waited == 600) begin
        fail($sformatf("APB access to %h did not complete", address));
        $finish;
      end
    end
    rdata = transfer.rdata;
    error = transfer.error;
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    bit        error;
    apb_access(0, address, 0, value, error);
    if (error || value != expected)
      fail($sformatf("%s: read %h (pslverr %b), expected %h", what, value, error, expected));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value, bit expect_error);
    bit [31:0] data;
    bit        error;
    apb_access(1, address, value, data, error);
    if (error != expect_error)
      fail($sformatf("APB write to %h returned pslverr %b", address, error));
  endtask

  task automatic check_error_registers(string where);
    apb_expect(12'h00C, {30'd0, err_status_model}, {where, ": ERR_STATUS"});
    apb_expect(12'h010, err_ea_model[31:0], {where, ": ERR_EA_LO"});
    apb_expect(12'h014, err_ea_model[63:32], {where, ": ERR_EA_HI"});
    apb_expect(12'h018, {26'd0, err_update_model, err_store_model, 1'b0, err_unit_model}, {where, ": ERR_INFO"});
    apb_expect(12'h01C, 32'(err_count_model), {where, ": ERR_COUNT"});
  endtask

  // Evict every valid way and compare it with the reference image
  task automatic flush_cache();
    wait_quiet(8);
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++)
        if (way_state[s][w] == WAY_VALID)
          enqueue_command(1, 7'(s), 2'(w), 0, 0);
    wait_quiet(8);
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++)
        if (way_state[s][w] != WAY_INVALID)
          fail($sformatf("set %0d way %0d still valid after the flush", s, w));
    if (overlay.size() != 0)
      fail($sformatf("%0d committed doublewords were never written back", overlay.size()));
  endtask

  task automatic start_up();
    apb_reset_request = 0;
    rst_request       = 0;
    repeat (5) @(posedge pclk);
    apb_reset_request = 1;
    rst_request       = 1;
    wait_quiet(4);
  endtask

  task automatic finish_test();
    issue_enable    = 1;
    miss_hold       = 0;
    cancel_permille = 0;
    miss_ready_pct  = 100;
    evict_ready_pct = 100;
    wait_quiet(20);
    flush_cache();
    apb_expect(12'h008, 32'h0000_0002, "STATUS when idle");
    repeat (4) @(posedge clk);
    $display("BENCH %s: %0d operations (%0d loads, %0d stores, %0d cancelled, %0d address errors), %0d fill beats, %0d evictions, %0d misses, %0d APB transfers, %0d cycles",
             test_name, next_seq, count_loads, count_stores, count_cancelled, count_faults,
             count_fills, count_evicts, count_misses, count_apb, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------------

  bit traffic_on     = 0;
  bit apb_traffic_on = 0;
  bit apb_pause      = 0;

  function automatic lsu_op random_op(bit [37:0] pool [$], int fault_pct, int update_pct);
    bit [37:0] line;
    int        size;
    int        offset;
    bit [63:0] ea;
    lsu_op     op;
    line   = pool[rng.below(pool.size())];
    size   = rng.below(4);
    offset = rng.chance(60) ? ((rng.below(8) >> size) << size) : rng.below(8);
    ea     = {20'd0, line, 3'(rng.below(8)), 3'(offset)};
    if (rng.chance(fault_pct)) begin
      if (rng.chance(70))
        ea[44 + rng.below(20)] = 1;
      else
        ea = 64'h0000_1000_0000_0000 - 64'(rng.range(1, 7));
    end
    op = make_op(rng.chance(40), size, ea);
    op.update   = rng.chance(update_pct);
    op.rs_is_ra = op.store && rng.chance(3);
    op.compute();
    for (int k = 0; k < 3; k++)
      op.go_delay[k] = rng.chance(75) ? 0 : rng.range(1, 4);
    if (rng.chance(3))
      op.cancel_offset = rng.range(-1, 8);
    return op;
  endfunction

  task automatic traffic(bit [37:0] pool [$], int count, int fault_pct, int update_pct, int gap_pct);
    lsu_op op;
    for (int i = 0; i < count && traffic_on; i++) begin
      while (issue_queue.size() >= 2)
        @(posedge clk);
      op = random_op(pool, fault_pct, update_pct);
      if (rng.chance(gap_pct))
        op.not_before = cycle + rng.range(1, 5);
      issue_queue.push_back(op);
    end
  endtask

  task automatic apb_traffic();
    bit [11:0]   addresses [7] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h01C, 12'h020, 12'h3F8};
    apb_transfer transfer;
    int          waited;
    while (apb_traffic_on) begin
      repeat (rng.range(1, 6)) @(posedge pclk);
      if (apb_pause)
        continue;
      transfer = new(0, addresses[rng.below(7)], 0);
      apb_queue.push_back(transfer);
      waited = 0;
      while (!transfer.done && waited < 600) begin
        @(posedge pclk);
        waited++;
      end
      if (!transfer.done) begin
        fail("background APB read did not complete");
        $finish;
      end
      if (!transfer.abandoned && transfer.core_quiet)
        check_background_read(transfer);
    end
  endtask

  function automatic void check_background_read(apb_transfer transfer);
    bit [31:0] value;
    bit        ok;
    value = transfer.rdata;
    ok    = !transfer.error;
    case (transfer.address)
      12'h000: ok = ok && value == ID_VALUE;
      12'h004: ok = ok && (value == 32'(enable_now) || (enable_window && value == 32'(enable_alt)));
      12'h008: ok = ok && value[31:9] == 0 && value[3:2] == 0 && !value[0] && value[7:4] <= 8 &&
                    value[1] == (value[7:4] == 0);
      12'h00C: ok = ok && value[31:2] == 0;
      12'h01C: ok = ok && longint'(value) >= transfer.count_low && longint'(value) <= transfer.count_high;
      default: ok = transfer.error && value == 0;
    endcase
    if (!ok)
      fail($sformatf("APB read of %h returned %h with pslverr %b", transfer.address, value, transfer.error));
  endfunction

  // ----------------------------------------------------------------------
  // Test: sustained workload
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_WORK_A = 31'h0001_2345;
  localparam bit [30:0] TAG_WORK_B = 31'h0002_3456;

  // Accesses closer than four operations never overlap when one is a store.
  // Narrow stores in the store phase keep off the columns of the three
  // stores before them, so the drain always has an entry in a free bank.
  function automatic bit workload_conflict(lsu_op op, lsu_op ops [$], int phase_kind);
    int        index;
    bit [40:0] last;
    index = ops.size();
    for (int j = 1; j <= 3 && j <= index; j++) begin
      last = ops[index-j].last_doubleword();
      if ((op.store || ops[index-j].store) && op.overlaps(ops[index-j]))
        return 1;
      if (phase_kind == 1 && !(op.size == 3 && op.ea[2:0] == 0) &&
          (op.ea[4:3] == ops[index-j].ea[4:3] || op.ea[4:3] == last[1:0]))
        return 1;
    end
    return 0;
  endfunction

  task automatic test_workload();
    bit [37:0] lines [$];
    lsu_op     ops [$];
    lsu_op     op;
    bit [37:0] line;
    int        phase_lengths [3] = '{900, 800, 900};
    int        total;
    int        phase_kind;
    int        size;
    int        doubleword;
    int        offset;
    bit        store;
    longint    window_start;
    longint    window_end;
    longint    rate;
    total = phase_lengths[0] + phase_lengths[1] + phase_lengths[2];

    cycle_limit = 12000;
    for (int s = 0; s < 32; s++)
      lines.push_back(line_of(TAG_WORK_A, s));
    for (int s = 16; s < 48; s++)
      lines.push_back(line_of(TAG_WORK_B, s));
    foreach (lines[i])
      warm_line(lines[i]);
    wait_quiet(16);

    for (int i = 0; i < total; i++) begin
      phase_kind = i < phase_lengths[0] ? 0 : (i < phase_lengths[0] + phase_lengths[1] ? 1 : 2);
      for (int attempt = 0; attempt < 200; attempt++) begin
        store      = phase_kind == 1 || rng.chance(45);
        size       = rng.below(4);
        line       = lines[rng.below(lines.size())];
        doubleword = rng.below(8);
        offset     = (rng.below(8) >> size) << size;
        if (phase_kind == 1 && rng.chance(50)) begin
          size   = 3;
          offset = 0;
        end else if (phase_kind != 1 && rng.chance(6) && doubleword < 7) begin
          size   = rng.range(1, 3);
          offset = 8 - (1 << size) + rng.range(1, (1 << size) - 1);
        end
        if (i >= 6 && rng.chance(25)) begin
          op         = ops[i - rng.range(4, 6)];
          line       = op.ea[43:6];
          doubleword = int'(op.ea[5:3]);
        end
        op = make_op(store, size, {20'd0, line, 3'(doubleword), 3'(offset)});
        op.update = phase_kind == 2 && rng.chance(35);
        if (!workload_conflict(op, ops, phase_kind))
          break;
      end
      ops.push_back(op);
    end

    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);

    // steady-state rate
    window_start = ops[100].accept_cycle;
    window_end   = ops[total - 100].accept_cycle;
    rate         = (longint'(total - 200) * 1000) / (window_end - window_start);
    $display("FIGURE ops_per_kcycle %0d", rate);
    $display("FIGURE workload_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(window_end) * period_ns);
    if (rate < 1000)
      fail($sformatf("sustained rate %0d operations per 1000 cycles over %0d cycles, below one a cycle",
                     rate, window_end - window_start));
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Test: sustained workload without address rules
  // ----------------------------------------------------------------------

  // The phases of the workload with any size, offset and distance between
  // overlapping accesses. Ordering waits and bank conflicts are allowed, so
  // the rate is reported and not judged. The line after the last set of
  // each tag is warmed as well, so that every split across a line hits.
  task automatic test_workload_mixed();
    bit [37:0] lines [$];
    lsu_op     ops [$];
    lsu_op     op;
    bit [37:0] line;
    int        phase_lengths [3] = '{900, 800, 900};
    int        total;
    int        phase_kind;
    int        size;
    int        doubleword;
    bit        store;
    longint    window_start;
    longint    window_end;
    longint    rate;
    total = phase_lengths[0] + phase_lengths[1] + phase_lengths[2];

    cycle_limit = 16000;
    for (int s = 0; s < 32; s++)
      lines.push_back(line_of(TAG_WORK_A, s));
    for (int s = 16; s < 48; s++)
      lines.push_back(line_of(TAG_WORK_B, s));
    foreach (lines[i])
      warm_line(lines[i]);
    warm_line(line_of(TAG_WORK_A, 32));
    warm_line(line_of(TAG_WORK_B, 48));
    wait_quiet(16);

    for (int i = 0; i < total; i++) begin
      phase_kind = i < phase_lengths[0] ? 0 : (i < phase_lengths[0] + phase_lengths[1] ? 1 : 2);
      store      = phase_kind == 1 || rng.chance(45);
      size       = rng.below(4);
      line       = lines[rng.below(lines.size())];
      doubleword = rng.below(8);
      if (i >= 1 && rng.chance(25)) begin
        op         = ops[i - rng.range(1, i < 6 ? i : 6)];
        line       = op.ea[43:6];
        doubleword = int'(op.ea[5:3]);
      end
      op = make_op(store, size, {20'd0, line, 3'(doubleword), 3'(rng.below(8))});
      op.update = phase_kind == 2 && rng.chance(35);
      ops.push_back(op);
    end

    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);

    // steady-state rate
    window_start = ops[100].accept_cycle;
    window_end   = ops[total - 100].accept_cycle;
    rate         = (longint'(total - 200) * 1000) / (window_end - window_start);
    $display("FIGURE ops_per_kcycle_mixed %0d", rate);
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Test: load latency and every access form
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_LATENCY = 31'h0003_0001;

  task automatic test_latency();
    lsu_op     op;
    lsu_op     readback;
    bit [63:0] ea;
    int        size;

    cycle_limit = 12000;
    for (int s = 40; s < 48; s++)
      warm_line(line_of(TAG_LATENCY, s));
    wait_quiet(16);

    op = make_op(0, 3, address_of(TAG_LATENCY, 40, 1, 0));
    run_alone(op);
    if (first_hit_latency < 0)
      fail("no load hit completed without contention");
    $display("FIGURE load_hit_cycles %0d", first_hit_latency);

    for (int store = 0; store < 2; store++)
      for (size = 0; size < 4; size++)
        for (int signed_load = 0; signed_load < 2 - store; signed_load++)
          for (int reverse = 0; reverse < 2; reverse++)
            for (int update = 0; update < 2; update++)
              for (int indexed = 0; indexed < 2; indexed++) begin
                ea = address_of(TAG_LATENCY, rng.range(40, 47), rng.below(8), (rng.below(8) >> size) << size);
                op = make_op(store, size, ea);
                op.signed_load = signed_load;
                op.reverse     = reverse;
                op.update      = update;
                op.indexed     = indexed;
                op.aim(ea);
                if (rng.chance(30))
                  for (int k = 0; k < 3; k++)
                    op.go_delay[k] = rng.below(4);
                run_alone(op);
                if (store) begin
                  readback = make_op(0, rng.below(4), {ea[63:3], 3'd0});
                  readback.size = 3;
                  readback.aim({ea[63:3], 3'd0});
                  run_alone(readback);
                end
              end

    test_beside_miss();
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Hits beside a load that waits for its line
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_BESIDE = 31'h0013_0000;
  localparam int        SET_BESIDE = 48;

  // A load that waits for a fill is no contention for loads in other units,
  // so each of them must finish five cycles after its last go. CTRL steers
  // the waiting load to each unit in turn.
  task automatic test_beside_miss();
    lsu_op     ops [$];
    lsu_op     op;
    lsu_op     waiting;
    bit [30:0] tag;
    int        size;

    for (int u = 0; u < NUM_UNITS; u++) begin
      wait_quiet(14);
      tag       = TAG_BESIDE + 31'(u);
      miss_hold = 1;
      apb_write(12'h004, 32'(1 << u), 0);
      waiting = make_op(0, rng.below(4), address_of(tag, SET_BESIDE + u, rng.below(8), 0));
      issue_queue.push_back(waiting);
      wait_accepted(waiting);
      apb_write(12'h004, 32'(ALL_UNITS), 0);
      while (miss_pending.size() == 0)
        @(posedge clk);
      repeat (4) @(posedge clk);

      // hits in the other units
      ops.delete();
      for (int i = 0; i < 30; i++) begin
        size = rng.below(4);
        op   = make_op(0, size, address_of(TAG_LATENCY, rng.range(40, 47), rng.below(8), (rng.below(8) >> size) << size));
        ops.push_back(op);
      end
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
      foreach (ops[i])
        if (ops[i].done_cycle != ops[i].last_go() + 5)
          fail($sformatf("%s done %0d cycles after its last go beside a load waiting in unit %0d, expected 5",
                         ops[i].describe(), ops[i].done_cycle - ops[i].last_go(), u));
      if (waiting.unit != u || waiting.done)
        fail($sformatf("%s was meant to wait in unit %0d for its line", waiting.describe(), u));

      miss_hold = 0;
      wait_op(waiting);
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: accesses crossing doublewords, lines and sets
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_SPLIT = 31'h0004_1000;

  task automatic test_split();
    bit [63:0] bases [3];
    bit [63:0] ea;
    lsu_op     op;

    cycle_limit = 14000;
    warm_line(line_of(TAG_SPLIT, 100));
    warm_line(line_of(TAG_SPLIT, 101));
    warm_line(line_of(TAG_SPLIT, 127));
    warm_line(line_of(TAG_SPLIT + 31'd1, 0));
    wait_quiet(16);

    bases[0] = address_of(TAG_SPLIT, 100, 2, 0);
    bases[1] = address_of(TAG_SPLIT, 100, 7, 0);
    bases[2] = address_of(TAG_SPLIT, 127, 7, 0);
    for (int size = 0; size < 4; size++)
      for (int offset = 0; offset < 8; offset++)
        for (int position = 0; position < 3; position++) begin
          ea = bases[position] + 64'(offset);
          op = make_op(1, size, ea);
          op.update = rng.chance(25);
          op.aim(ea);
          run_alone(op);
          op = make_op(0, size, ea);
          op.update = rng.chance(25);
          op.aim(ea);
          run_alone(op);
        end
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Test: cancel
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_CANCEL = 31'h0005_0000;

  task automatic test_cancel();
    lsu_op     op;
    lsu_op     ops [$];
    bit [63:0] ea;
    bit [63:0] base;
    bit        picked [longint];
    int        sizes   [6] = '{3, 2, 3, 2, 1, 2};
    int        offsets [6] = '{0, 4, 3, 6, 2, 0};

    cycle_limit = 20000;
    for (int s = 50; s < 54; s++)
      warm_line(line_of(TAG_CANCEL, s));
    wait_quiet(16);

    // cancel in every cycle
    for (int kind = 0; kind < 6; kind++)
      for (int offset = -1; offset <= 6; offset++) begin
        ea = address_of(TAG_CANCEL, 50 + kind % 4, rng.below(7), offsets[kind]);
        op = make_op(kind == 1 || kind == 2 || kind == 5, sizes[kind], ea);
        op.update        = kind >= 4;
        op.cancel_offset = offset;
        op.aim(ea);
        run_alone(op);
        base = {ea[63:3], 3'd0};
        run_alone(make_op(0, 3, base));
        if (offsets[kind] + (1 << sizes[kind]) > 8)
          run_alone(make_op(0, 3, base + 64'd8));
      end

    // cancel during a held go
    for (int port = 0; port < 3; port++)
      for (int offset = 0; offset < 4; offset++) begin
        ea = address_of(TAG_CANCEL, 51, rng.below(8), 0);
        op = make_op(port == 2, 3, ea);
        op.indexed = port == 1 || rng.chance(50);
        op.go_delay[port] = 5;
        op.cancel_offset  = offset;
        op.aim(ea);
        run_alone(op);
      end

    // cancel at unit reuse
    for (int late = 0; late < 2; late++) begin
      wait_quiet(14);
      ops.delete();
      for (int i = 0; i < 7; i++) begin
        op = make_op(i % 2, 3, address_of(TAG_CANCEL, 52, i, 0));
        ops.push_back(op);
      end
      ops[6].cancel_offset = -1;
      if (late)
        ops[0].cancel_offset = 4;
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
      if (ops[6].accept_cycle != ops[0].done_cycle)
        fail("seventh operation was not accepted in the cycle the first unit freed");
    end

    // cancel during a miss
    miss_hold = 1;
    op = make_op(0, 3, address_of(TAG_CANCEL + 31'd1, 54, 3, 0));
    op.cancel_offset = 12;
    issue_queue.push_back(op);
    wait_op(op);
    if (!line_state.exists(longint'(line_of(TAG_CANCEL + 31'd1, 54))))
      fail("no miss request for the cancelled load");
    miss_hold = 0;
    wait_quiet(14);

    // cancel before presentation
    ops.delete();
    ops.push_back(make_op(0, 3, address_of(TAG_CANCEL, 53, 0, 0)));
    ops.push_back(make_op(1, 3, address_of(TAG_CANCEL, 53, 1, 0)));
    ops.push_back(make_op(0, 3, address_of(TAG_CANCEL, 53, 2, 0)));
    ops[0].go_delay[0]   = 6;
    ops[1].cancel_offset = 1;
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);
    if (ops[1].presented[0])
      fail("cancelled store's base request was presented after its cancel");

    // Cancel in each cycle of a store that would merge into an entry queued
    // behind six others. Every access reads bank column 0, so nothing drains.
    for (int s = 55; s < 59; s++)
      for (int k = 0; k < 4; k++)
        warm_line_way(line_of(TAG_CANCEL + 31'd8 + 31'(k), s), k);
    for (int offset = 0; offset <= 10; offset++) begin
      wait_quiet(14);
      picked.delete();
      ops.delete();
      for (int i = 0; i < 6; i++) begin
        ops.push_back(narrow_store(cancel_doubleword(picked)));
        ops.push_back(make_op(0, 3, cancel_doubleword(picked)));
      end
      base = cancel_doubleword(picked);
      ops.push_back(narrow_store(base));
      ops.push_back(make_op(0, 3, cancel_doubleword(picked)));
      op = narrow_store(base);
      op.cancel_offset = offset;
      ops.push_back(op);
      for (int i = 0; i < 6; i++)
        ops.push_back(make_op(0, 3, cancel_doubleword(picked)));
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
      run_alone(make_op(0, 3, base));
    end

    test_model_cancel();
    finish_test();
  endtask

  function automatic bit [63:0] cancel_doubleword(ref bit picked [longint]);
    bit [63:0] ea;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ea = address_of(TAG_CANCEL + 31'd8 + 31'(rng.below(4)), rng.range(55, 58), 4 * rng.below(2), 0);
      if (!picked.exists(longint'(ea[43:3])))
        break;
    end
    picked[longint'(ea[43:3])] = 1;
    return ea;
  endfunction

  // ----------------------------------------------------------------------
  // Test: ordering of dependent accesses
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_ORDER = 31'h0006_0000;

  task automatic test_order();
    lsu_op     ops [$];
    lsu_op     op;
    lsu_op     first;
    lsu_op     second;
    bit [63:0] group [5];
    bit [63:0] ea;
    int        size;

    cycle_limit = 60000;
    for (int s = 56; s < 60; s++)
      warm_line(line_of(TAG_ORDER, s));
    wait_quiet(16);

    // dependences four and five behind
    for (int period = 4; period <= 5; period++) begin
      for (int g = 0; g < period; g++)
        group[g] = address_of(TAG_ORDER, 56 + g % 4, g + 2 * (period - 4), 0);
      ops.delete();
      for (int i = 0; i < 120; i++) begin
        size = rng.below(4);
        ea   = group[i % period] + 64'((rng.below(8) >> size) << size);
        op   = make_op(rng.chance(50), size, ea);
        op.update = rng.chance(20);
        op.aim(ea);
        ops.push_back(op);
      end
      wait_quiet(14);
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
      for (int i = 1; i < ops.size(); i++)
        if (ops[i].accept_cycle != ops[i-1].accept_cycle + 1) begin
          fail($sformatf("stream with dependences %0d behind lost %0d cycles at %s",
                         period, ops[i].accept_cycle - ops[i-1].accept_cycle - 1, ops[i].describe()));
          break;
        end
    end

    // Byte stores to one doubleword. In the last round loads keep its column
    // busy after every other store, so the entry is still queued when the
    // next store looks it up.
    for (int round = 0; round < 4; round++) begin
      wait_quiet(14);
      ops.delete();
      ea = address_of(TAG_ORDER, 57, 3 + round, 0);
      for (int b = 0; b < 8; b++) begin
        ops.push_back(make_op(1, 0, ea + 64'(b)));
        if (round == 3) begin
          ops.push_back(make_op(0, 3, address_of(TAG_ORDER, 56 + b % 2 * 2, 6 - b % 2, 0)));
          ops.push_back(make_op(0, 3, address_of(TAG_ORDER, 59, 2 - b % 2, 0)));
        end
      end
      if (round == 2)
        ops[4] = make_op(1, 3, ea);
      ops.push_back(make_op(0, 3, ea));
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
    end

    // store and load in one cycle 1
    for (int delay = 1; delay <= 3; delay++) begin
      wait_quiet(14);
      ops.delete();
      ea = address_of(TAG_ORDER, 58, delay, 0);
      op = make_op(1, 2, ea + 64'd2);
      op.indexed     = 1;
      op.go_delay[1] = delay;
      op.aim(ea + 64'd2);
      ops.push_back(op);
      op = make_op(0, 3, ea);
      op.indexed     = 0;
      op.go_delay[0] = delay - 1;
      op.aim(ea);
      ops.push_back(op);
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
    end

    // short-distance overlaps
    for (int distance = 1; distance <= 3; distance++) begin
      wait_quiet(14);
      ops.delete();
      ea = address_of(TAG_ORDER, 59, distance, 0);
      ops.push_back(make_op(0, 3, ea));
      for (int i = 1; i < distance; i++)
        ops.push_back(make_op(0, 3, address_of(TAG_ORDER, 56, i, 0)));
      ops.push_back(make_op(1, 2, ea + 64'd2));
      for (int i = 1; i < distance; i++)
        ops.push_back(make_op(0, 3, address_of(TAG_ORDER, 56, 4 + i, 0)));
      ops.push_back(make_op(1, 2, ea + 64'd4));
      ops.push_back(make_op(0, 3, ea));
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
    end

    // Every pair of units, each holding the older access. The older one
    // waits for a read port go, so it has no EA while the younger one,
    // steered by CTRL to its unit, is accepted.
    for (int older = 0; older < NUM_UNITS; older++)
      for (int younger = 0; younger < NUM_UNITS; younger++)
        for (int kind = 0; kind < 2; kind++) begin
          if (older == younger)
            continue;
          wait_quiet(14);
          ea = address_of(TAG_ORDER, 56 + rng.below(4), rng.below(8), 0);
          apb_write(12'h004, 32'(1 << older), 0);
          first = make_op(kind == 0, 3, ea);
          if (kind == 0) begin
            first.go_delay[2] = HELD_GO;
          end else begin
            first.indexed     = 1;
            first.go_delay[1] = HELD_GO;
          end
          first.aim(ea);
          issue_queue.push_back(first);
          wait_accepted(first);
          apb_write(12'h004, 32'(1 << younger), 0);
          size   = rng.below(4);
          second = make_op(kind == 1, size, ea + 64'((rng.below(8) >> size) << size));
          second.indexed = 0;
          second.aim(second.ea);
          issue_queue.push_back(second);
          wait_accepted(second);
          repeat (12) @(posedge clk);
          if (second.done)
            fail($sformatf("%s done before older overlapping %s had its EA", second.describe(), first.describe()));
          first.go_delay[2 - kind] = 0;
          wait_op(first);
          wait_op(second);
        end
    apb_write(12'h004, 32'(ALL_UNITS), 0);

    test_model_order();
    test_store_buffer();
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Store buffer under load
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_BUFFER = 31'h000B_0000;
  localparam int        SET_BUFFER = 100;

  function automatic bit [63:0] buffer_doubleword(int column, ref bit picked [longint]);
    bit [63:0] ea;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ea = address_of(TAG_BUFFER + 31'(rng.below(4)), SET_BUFFER + rng.below(8), column + 4 * rng.below(2), 0);
      if (!picked.exists(longint'(ea[43:3])))
        break;
    end
    picked[longint'(ea[43:3])] = 1;
    return ea;
  endfunction

  // Stores and loads kept to one or two bank columns at one a cycle, so the
  // drain finds its bank read and L0 runs full
  task automatic test_store_buffer();
    lsu_op     ops [$];
    lsu_op     stores [$];
    lsu_op     op;
    bit        picked [longint];
    bit [63:0] ea;
    int        column;
    int        size;
    int        set;
    int        way;
    int        doubleword;
    int        kind;

    for (int s = SET_BUFFER; s < SET_BUFFER + 8; s++)
      for (int k = 0; k < 4; k++)
        warm_line_way(line_of(TAG_BUFFER + 31'(k), s), k);
    wait_quiet(16);

    // one column, narrow stores first, then loads and split stores among them
    for (int round = 0; round < 4; round++) begin
      column = (round % 2) ? 3 : 0;
      wait_quiet(14);
      ops.delete();
      stores.delete();
      picked.delete();
      for (int i = 0; i < 28; i++) begin
        ea = buffer_doubleword(column, picked);
        if (round >= 2 && i % 3 == 2) begin
          op = make_op(0, 3, ea);
        end else if (round >= 2 && i % 5 == 4 && ea[12:6] != 7'(SET_BUFFER + 7)) begin
          size = rng.range(1, 3);
          op   = make_op(1, size, {ea[63:6], 3'(column == 3 ? 3 : 7), 3'(8 - (1 << size) + rng.range(1, (1 << size) - 1))});
          stores.push_back(op);
        end else begin
          op = narrow_store(ea);
          stores.push_back(op);
        end
        ops.push_back(op);
      end
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
      ops.delete();
      foreach (stores[i]) begin
        ops.push_back(make_op(0, 3, {stores[i].ea[63:3], 3'd0}));
        if (stores[i].split())
          ops.push_back(make_op(0, 3, {stores[i].ea[63:3], 3'd0} + 64'd8));
      end
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
    end

    // A split store waits behind a full L0 until two entries drain. The
    // narrow stores before it move the free pair through every position.
    for (int rotation = 0; rotation < 8; rotation++) begin
      wait_quiet(14);
      ops.delete();
      stores.delete();
      picked.delete();
      for (int i = 0; i < 8 + rotation; i++) begin
        op = narrow_store(buffer_doubleword(0, picked));
        ops.push_back(op);
        stores.push_back(op);
      end
      for (int attempt = 0; attempt < 100; attempt++) begin
        ea = address_of(TAG_BUFFER + 31'(rng.below(4)), SET_BUFFER + rng.below(8), 3, 0);
        if (!picked.exists(longint'(ea[43:3])) && !picked.exists(longint'(ea[43:3]) + 1))
          break;
      end
      size = rng.range(1, 3);
      op   = make_op(1, size, ea + 64'(8 - (1 << size) + rng.range(1, (1 << size) - 1)));
      ops.push_back(op);
      stores.push_back(op);
      for (int i = 0; i < 4; i++)
        ops.push_back(narrow_store(buffer_doubleword(0, picked)));
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
      ops.delete();
      foreach (stores[i]) begin
        ops.push_back(make_op(0, 3, {stores[i].ea[63:3], 3'd0}));
        if (stores[i].split())
          ops.push_back(make_op(0, 3, {stores[i].ea[63:3], 3'd0} + 64'd8));
      end
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
    end

    // stores alone in two columns, many of them split
    wait_quiet(14);
    ops.delete();
    for (int i = 0; i < 600; i++) begin
      ea = address_of(TAG_BUFFER + 31'(rng.below(4)), SET_BUFFER + rng.below(7), (rng.chance(50) ? 0 : 3) + 4 * rng.below(2), 0);
      if (rng.chance(40)) begin
        size = rng.range(1, 3);
        op   = make_op(1, size, {ea[63:6], 3'(ea[5:3] | 3'd3), 3'(8 - (1 << size) + rng.range(1, (1 << size) - 1))});
      end else begin
        op = narrow_store(ea);
      end
      ops.push_back(op);
    end
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);

    // two columns, every kind, some doublewords reused and some stores cancelled
    wait_quiet(14);
    ops.delete();
    for (int i = 0; i < 1200; i++) begin
      set        = SET_BUFFER + rng.below(7);
      way        = rng.below(4);
      doubleword = (rng.chance(50) ? 0 : 3) + 4 * rng.below(2);
      if (i >= 8 && rng.chance(20)) begin
        op         = ops[i - rng.range(1, 8)];
        set        = int'(op.ea[12:6]);
        way        = int'(op.ea[43:13] - TAG_BUFFER) % 4;
        doubleword = int'(op.ea[5:3]);
      end
      ea   = address_of(TAG_BUFFER + 31'(way), set, doubleword, 0);
      kind = rng.below(100);
      if (kind < 45) begin
        op = narrow_store(ea);
      end else if (kind < 60) begin
        size = rng.range(1, 3);
        op   = make_op(1, size, {ea[63:6], 3'(doubleword % 4 == 3 ? doubleword : doubleword + 3),
                                 3'(8 - (1 << size) + rng.range(1, (1 << size) - 1))});
      end else if (kind < 68) begin
        op = make_op(1, 3, ea);
      end else begin
        size = rng.below(4);
        op   = make_op(0, size, ea + 64'(rng.chance(85) ? ((rng.below(8) >> size) << size) : rng.below(8)));
      end
      op.update = rng.chance(10);
      if (op.store && rng.chance(6))
        op.cancel_offset = rng.range(0, 8);
      ops.push_back(op);
    end
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);
  endtask

  // ----------------------------------------------------------------------
  // Test: fill and eviction against stores and probes
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_FILL = 31'h0007_0000;

  task automatic test_fill_evict();
    lsu_op     ops [$];
    lsu_op     op;
    bit [37:0] line;
    bit [37:0] other;
    longint    offered;

    cycle_limit = 120000;

    // EVICT behind queued stores
    for (int delay = 0; delay <= 6; delay++) begin
      line = line_of(TAG_FILL + 31'(delay), 60);
      warm_line(line);
      wait_quiet(14);
      ops.delete();
      for (int i = 0; i < 4; i++)
        ops.push_back(make_op(1, rng.below(3), address_of(TAG_FILL + 31'(delay), 60, 2 * i, 0)));
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      while (issue_queue.size() > 0)
        @(posedge clk);
      repeat (delay) @(posedge clk);
      evict_line(line);
      wait_ops(ops);
      wait_quiet(4);
      for (int i = 0; i < 4; i++)
        run_alone(make_op(0, 3, address_of(TAG_FILL + 31'(delay), 60, 2 * i, 0)));
    end

    // STATUS with a held EVICT
    line = line_of(TAG_FILL, 61);
    warm_line(line);
    wait_quiet(14);
    evict_ready_pct = 0;
    evict_line(line);
    while (!prev_evict_valid)
      @(posedge clk);
    apb_expect(12'h008, 32'h0000_0102, "STATUS with an EVICT held");
    evict_ready_pct = 100;
    wait_quiet(14);

    // FILL beside stores in flight
    line  = line_of(TAG_FILL + 31'd16, 61);
    other = line_of(TAG_FILL + 31'd17, 61);
    warm_line(line);
    wait_quiet(14);
    ops.delete();
    for (int i = 0; i < 6; i++)
      ops.push_back(make_op(1, rng.below(4), address_of(TAG_FILL + 31'd16, 61, i, 0)));
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    repeat (3) @(posedge clk);
    warm_line(other);
    wait_ops(ops);
    wait_quiet(14);
    for (int i = 0; i < 8; i++)
      run_alone(make_op(0, 3, address_of(TAG_FILL + 31'd17, 61, i, 0)));

    // loads across the last beat
    for (int delay = 0; delay < 8; delay++) begin
      wait_quiet(14);
      line = line_of(TAG_FILL + 31'd32 + 31'(delay), 62);
      miss_hold    = 1;
      fill_gap_max = 2;
      ops.delete();
      ops.push_back(make_op(0, 3, address_of(line[37:7], 62, 0, 0)));
      issue_queue.push_back(ops[0]);
      while (miss_pending.size() == 0)
        @(posedge clk);
      for (int i = 0; i < 12; i++) begin
        op = make_op(0, rng.below(4), address_of(line[37:7], 62, rng.below(8), 0));
        op.not_before = cycle + delay + i;
        ops.push_back(op);
        issue_queue.push_back(op);
      end
      miss_hold = 0;
      wait_ops(ops);
      fill_gap_max = 0;
    end

    // split store, other half evicted
    wait_quiet(14);
    line  = line_of(TAG_FILL + 31'd48, 70);
    other = line_of(TAG_FILL + 31'd48, 71);
    warm_line(line);
    wait_quiet(14);
    miss_hold = 1;
    op = make_op(1, 3, address_of(TAG_FILL + 31'd48, 70, 7, 5));
    issue_queue.push_back(op);
    while (!line_state.exists(longint'(other)))
      @(posedge clk);
    repeat (4) @(posedge clk);
    evict_line(line);
    while (find_way(line) >= 0 || evict_active)
      @(posedge clk);
    miss_hold = 0;
    wait_op(op);
    wait_quiet(14);
    run_alone(make_op(0, 3, address_of(TAG_FILL + 31'd48, 70, 7, 0)));
    run_alone(make_op(0, 3, address_of(TAG_FILL + 31'd48, 71, 0, 0)));

    // EVICT behind a store stream
    line = line_of(TAG_FILL + 31'd64, 80);
    warm_line(line);
    wait_quiet(14);
    ops.delete();
    for (int i = 0; i < 96; i++)
      ops.push_back(make_op(1, rng.below(4), address_of(TAG_FILL + 31'd64, 80, i % 8, 0)));
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    while (ops[10].accept_cycle == 0)
      @(posedge clk);
    offered = cycle;
    evict_line(line);
    while (evict_done_cycle < offered)
      @(posedge clk);
    if (evict_done_cycle - offered > 64)
      fail($sformatf("EVICT behind a stream of stores took %0d cycles", evict_done_cycle - offered));
    wait_ops(ops);

    // full L0, matching stores
    wait_quiet(14);
    for (int s = 90; s < 94; s++)
      warm_line(line_of(TAG_FILL, s));
    wait_quiet(14);
    ops.delete();
    for (int i = 0; i < 16; i++)
      ops.push_back(make_op(1, 3, address_of(TAG_FILL, 90 + i / 4, 2 * (i % 4), 4)));
    for (int i = 0; i < 16; i++)
      ops.push_back(make_op(1, 2, address_of(TAG_FILL, 90 + i / 4, 2 * (i % 4) + 1, 6)));
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);
    wait_quiet(14);
    for (int s = 90; s < 94; s++)
      for (int d = 0; d < 8; d++)
        issue_queue.push_back(make_op(0, 3, address_of(TAG_FILL, s, d, 0)));

    // six loads on one line
    wait_quiet(14);
    line = line_of(TAG_FILL + 31'd80, 95);
    miss_hold = 1;
    ops.delete();
    for (int i = 0; i < NUM_UNITS; i++)
      ops.push_back(make_op(0, rng.below(4), address_of(line[37:7], 95, i, 0)));
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    while (issue_queue.size() > 0 || miss_pending.size() == 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (prev_busy != ALL_UNITS)
      fail("six loads to a missing line are not all waiting");
    miss_hold = 0;
    wait_ops(ops);
    for (int i = 1; i < NUM_UNITS; i++)
      if (ops[i].done_cycle - ops[0].done_cycle > 10 || ops[0].done_cycle - ops[i].done_cycle > 10)
        fail("loads waiting on one line were not released together");

    test_model_fill();
    test_fill_guard();
    test_outstanding();
    test_dirty_bits();
    test_reset_dirty();
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // EVICT behind a queued store, and later stores to its set
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_GUARD = 31'h000D_0000;
  localparam int        SET_GUARD = 116;

  function automatic bit [63:0] guard_load(int column, ref bit picked [longint]);
    bit [63:0] ea;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ea = address_of(TAG_GUARD + 31'(rng.below(4)), rng.range(SET_GUARD + 2, SET_GUARD + 5),
                      column + 4 * rng.below(2), 0);
      if (!picked.exists(longint'(ea[43:3])))
        break;
    end
    picked[longint'(ea[43:3])] = 1;
    return ea;
  endfunction

  // A store leaves an entry in L0 for one way of the set, and loads on its
  // bank column keep it there while the EVICT of that way is accepted. A
  // second store to the set then arrives in a different unit each time, in
  // the set itself or as either half of a split.
  task automatic test_fill_guard();
    lsu_op              ops [$];
    lsu_op              first;
    lsu_op              second;
    bit                 picked [longint];
    bit [30:0]          tag;
    bit [37:0]          line;
    bit [NUM_UNITS-1:0] placed [3];
    int                 way;
    int                 column;
    int                 doubleword;
    int                 size;

    for (int s = SET_GUARD - 1; s <= SET_GUARD + 5; s++)
      for (int k = 0; k < 4; k++)
        warm_line_way(line_of(TAG_GUARD + 31'(k), s), k);
    wait_quiet(16);

    // The store's entry is placed in each L0 entry in turn, with two older
    // entries held on its column so that it outlasts the tag update.
    // Entries allocate lowest first, and stores on other columns drain at
    // once, so a store on another column clears a low entry for later use.
    for (int trial = 0; trial < 16; trial++) begin
      int entry;
      entry = trial % 8;
      way   = (trial + trial / 8) % 4;
      tag   = TAG_GUARD + 31'(way);
      line  = line_of(tag, SET_GUARD);
      wait_quiet(14);
      if (find_way(line) != way) begin
        if (find_way(line) >= 0) begin
          evict_line(line);
          wait_quiet(14);
        end
        warm_line_way(line, way);
        wait_quiet(14);
      end
      column = rng.below(4);
      picked.delete();
      ops.delete();
      case (entry)
        0: begin
          ops.push_back(narrow_store(guard_load((column + 2) % 4, picked)));
          ops.push_back(narrow_store(guard_load(column, picked)));
          ops.push_back(narrow_store(guard_load((column + 1) % 4, picked)));
          ops.push_back(narrow_store(guard_load(column, picked)));
        end
        1: begin
          ops.push_back(narrow_store(guard_load(column, picked)));
          ops.push_back(narrow_store(guard_load((column + 2) % 4, picked)));
          ops.push_back(narrow_store(guard_load(column, picked)));
        end
        default:
          for (int i = 0; i < entry; i++)
            ops.push_back(narrow_store(guard_load(column, picked)));
      endcase
      for (int i = 0; i < 4; i++)
        ops.push_back(make_op(0, 3, guard_load(column, picked)));
      first = narrow_store(address_of(tag, SET_GUARD, column + 4 * rng.below(2), 0));
      ops.push_back(first);
      for (int i = 0; i < 10; i++)
        ops.push_back(make_op(0, 3, guard_load(column, picked)));
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_op(first);
      evict_line(line);
      wait_ops(ops);
    end

    for (int variant = 0; variant < 3; variant++) begin
      placed[variant] = 0;
      for (int trial = 0; trial < 32; trial++) begin
        bit behind;
        int position;
        behind   = trial % 4 == 3;
        position = trial / 4;
        wait_quiet(14);
        way  = (position + variant) % 4;
        tag  = TAG_GUARD + 31'(way);
        line = line_of(tag, SET_GUARD);
        if (find_way(line) != way) begin
          if (find_way(line) >= 0) begin
            evict_line(line);
            wait_quiet(14);
          end
          warm_line_way(line, way);
          wait_quiet(14);
        end
        size = rng.range(1, 3);
        case (variant)
          0: begin
            doubleword = rng.below(8);
            first  = narrow_store(address_of(tag, SET_GUARD, doubleword, 0));
            second = narrow_store(address_of(tag, SET_GUARD, doubleword ^ 4, 0));
          end
          1: begin
            doubleword = 4;
            first  = narrow_store(address_of(tag, SET_GUARD, doubleword, 0));
            second = make_op(1, size, address_of(tag, SET_GUARD, 7, 8 - (1 << size) + rng.range(1, (1 << size) - 1)));
          end
          default: begin
            doubleword = 4;
            first  = narrow_store(address_of(tag, SET_GUARD, doubleword, 0));
            second = make_op(1, size, address_of(tag, SET_GUARD - 1, 7, 8 - (1 << size) + rng.range(1, (1 << size) - 1)));
          end
        endcase
        column = doubleword % 4;

        // One access a cycle from a quiet start, so the second store goes
        // to unit (14 + position) mod 6. Five stores to other sets share
        // the column. Placed after the first store, they outlive its entry
        // and keep the second store's entry from draining during the tag
        // update. Placed before it, they keep its entry out of the three
        // oldest while the EVICT updates the tag.
        picked.delete();
        ops.delete();
        if (!behind)
          ops.push_back(first);
        for (int i = 0; i < 5; i++)
          ops.push_back(narrow_store(guard_load(column, picked)));
        if (behind)
          ops.push_back(first);
        for (int i = 0; i < 8 + position; i++)
          ops.push_back(make_op(0, 3, guard_load(column, picked)));
        ops.push_back(second);

        // The low half of a split from the set lies in beat 1, so loads
        // on its column keep it queued until the EVICT has read that beat.
        for (int i = 0; i < (variant == 1 ? 12 : 6); i++)
          ops.push_back(make_op(0, 3, guard_load(variant == 1 ? 3 : (column + 1 + i % 2) % 4, picked)));
        foreach (ops[i])
          issue_queue.push_back(ops[i]);
        wait_op(first);
        evict_line(line);
        wait_ops(ops);
        placed[variant][second.unit] = 1;
      end
      if (placed[variant] != ALL_UNITS)
        fail($sformatf("second stores of case %0d reached only units %b", variant, placed[variant]));
    end
  endtask

  // ----------------------------------------------------------------------
  // More missing lines than the outstanding-line table holds
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_MISS = 31'h000E_0000;

  task automatic test_outstanding();
    lsu_op  ops [$];
    lsu_op  more [$];
    int     waited;
    int     size;

    // Six loads on six lines wait with their misses sent, and are cancelled.
    // Their lines stay outstanding, so the next six find two free entries.
    wait_quiet(14);
    miss_hold = 1;
    for (int i = 0; i < NUM_UNITS; i++) begin
      size = rng.below(4);
      ops.push_back(make_op(0, size, address_of(TAG_MISS + 31'(i), 96 + i, rng.below(8), (rng.below(8) >> size) << size)));
    end
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    waited = 0;
    while (outstanding_lines() < NUM_UNITS && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding_lines() != NUM_UNITS)
      fail($sformatf("%0d miss requests for %0d loads on missing lines", outstanding_lines(), NUM_UNITS));
    foreach (ops[i])
      cancel_now(ops[i]);
    wait_ops(ops);

    for (int i = 0; i < NUM_UNITS; i++) begin
      size = rng.below(4);
      more.push_back(make_op(0, size, address_of(TAG_MISS + 31'(8 + i), 104 + i, rng.below(8), (rng.below(8) >> size) << size)));
    end
    foreach (more[i])
      issue_queue.push_back(more[i]);
    repeat (80) @(posedge clk);
    if (outstanding_lines() != 8)
      fail($sformatf("%0d lines outstanding with twelve missing, expected eight", outstanding_lines()));
    miss_hold = 0;
    wait_ops(more);
  endtask

  // ----------------------------------------------------------------------
  // Dirty bit of every set and way
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_DIRTY = 31'h000F_0000;

  // In the second round the lines of set 0 take the next tag, so that a
  // split store from set 127 ends in them.
  function automatic bit [30:0] dirty_tag(int round, int set, int way);
    return TAG_DIRTY + 31'(way) + 31'(round == 1 && set == 0);
  endfunction

  // Split stores from every other set dirty their low line through the low
  // half and the next set's line through the high half, and the second
  // round swaps the parity. In the last four rounds only the lines whose set
  // and way together have an even, then an odd, number of ones are stored
  // to, so a bit that answers to a neighbour's set or way is seen clean or
  // dirty where it must not be. Narrow stores mark through the low half,
  // and splits inside the line through both halves.
  task automatic test_dirty_bits();
    lsu_op ops [$];
    int    size;
    for (int round = 0; round < 6; round++) begin
      flush_cache();
      for (int s = 0; s < 128; s++)
        for (int w = 0; w < 4; w++)
          warm_line_way(line_of(dirty_tag(round, s, w), s), w);
      wait_quiet(8);
      ops.delete();
      if (round < 2)
        for (int s = round; s < 128; s += 2)
          for (int w = 0; w < 4; w++)
            ops.push_back(make_op(1, 3, address_of(dirty_tag(round, s, w), s, 7, 4)));
      else
        for (int s = 0; s < 128; s++)
          for (int w = 0; w < 4; w++)
            if (($countones(s) + $countones(w)) % 2 == round % 2) begin
              size = rng.range(1, 3);
              if (round < 4)
                ops.push_back(narrow_store(address_of(dirty_tag(round, s, w), s, rng.below(8), 0)));
              else
                ops.push_back(make_op(1, size, address_of(dirty_tag(round, s, w), s, 3, 8 - (1 << size) + rng.range(1, (1 << size) - 1))));
            end
      foreach (ops[i])
        issue_queue.push_back(ops[i]);
      wait_ops(ops);
    end
  endtask

  // ----------------------------------------------------------------------
  // Dirty bits and tags across a core reset
  // ----------------------------------------------------------------------

  // Every way holds a dirty line when the core reset comes. The tag clear
  // must leave each way invalid and clean with a zero tag, which an EVICT
  // of every way then shows on the evict port.
  task automatic test_reset_dirty();
    lsu_op ops [$];

    wait_quiet(8);
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++)
        if (way_state[s][w] == WAY_VALID && !way_dirty[s][w])
          ops.push_back(narrow_store(address_of(way_tag[s][w], s, rng.below(8), 0)));
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);
    wait_quiet(8);
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++)
        if (way_state[s][w] != WAY_VALID || !way_dirty[s][w])
          fail($sformatf("set %0d way %0d not valid and dirty before the core reset", s, w));

    // reset and tag clear
    rst_request = 0;
    repeat (40) @(posedge clk);
    rst_request = 1;
    while (!clear_done)
      @(posedge clk);
    wait_quiet(14);

    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++)
        enqueue_command(1, 7'(s), 2'(w), 0, 0);
    wait_quiet(8);
  endtask

  // ----------------------------------------------------------------------
  // Protocol model cases
  // ----------------------------------------------------------------------

  // Line X in set 5 holds D = 0x178 (column 3, beat 1) and line Y in set 6
  // holds E = 0x180 and F = 0x1A0 (both column 0), each tag giving a fresh pair
  localparam bit [30:0] TAG_MODEL = 31'h0012_0000;
  localparam int        SET_X     = 5;
  localparam int        SET_Y     = 6;

  function automatic void model_case(int number, string what);
    $display("BENCH %s model case %0d: %s", test_name, number, what);
  endfunction

  function automatic bit [63:0] point_d(bit [30:0] tag, int offset);
    return address_of(tag, SET_X, 7, offset);
  endfunction

  function automatic bit [63:0] point_e(bit [30:0] tag);
    return address_of(tag, SET_Y, 0, 0);
  endfunction

  function automatic bit [63:0] point_f(bit [30:0] tag);
    return address_of(tag, SET_Y, 4, 0);
  endfunction

  function automatic int misses_for(bit [37:0] line);
    return miss_count.exists(longint'(line)) ? miss_count[longint'(line)] : 0;
  endfunction

  function automatic bit holds_byte(lsu_op op, bit [63:0] value);
    return value[8*op.ea[2:0] +: 8] == op.rs_value[7:0];
  endfunction

  function automatic lsu_op byte_store(bit [63:0] ea, longint start);
    lsu_op op;
    op = make_op(1, 0, ea);
    op.not_before = start;
    return op;
  endfunction

  // The command goes to the end of the queue and is offered from start on
  function automatic fill_command queue_command(bit evict, bit [37:0] line, int way, bit beat, longint start);
    enqueue_command(evict, line[6:0], 2'(way), beat, line[37:7]);
    cmd_queue[$].not_before = start;
    return cmd_queue[$];
  endfunction

  task automatic wait_command(fill_command command, int limit);
    int waited;
    waited = 0;
    while (command.done_cycle == 0) begin
      @(posedge clk);
      if (++waited == limit) begin
        fail($sformatf("%s of set %0d way %0d beat %0d not done after %0d cycles",
                       command.evict ? "EVICT" : "FILL", command.set, command.way, command.beat, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_command_accepted(fill_command command);
    int waited;
    waited = 0;
    while (command.accept_cycle == 0) begin
      @(posedge clk);
      if (++waited == 200) begin
        fail($sformatf("command for set %0d way %0d not accepted after 200 cycles", command.set, command.way));
        $finish;
      end
    end
  endtask

  // The request is taken from the handler, which then leaves the line to the test
  task automatic wait_miss(bit [37:0] line);
    int waited;
    waited = 0;
    forever begin
      foreach (miss_pending[i])
        if (miss_pending[i] == line) begin
          miss_pending.delete(i);
          return;
        end
      @(posedge clk);
      if (++waited == 400) begin
        fail($sformatf("no miss request for line %h after 400 cycles", line));
        $finish;
      end
    end
  endtask

  task automatic evict_and_wait(bit [37:0] line);
    evict_line(line);
    wait_quiet(14);
  endtask

  // ----------------------------------------------------------------------
  // Protocol model cases on the fill and evict ports
  // ----------------------------------------------------------------------

  task automatic test_model_fill();
    lsu_op       ops [$];
    lsu_op       first;
    lsu_op       second;
    lsu_op       store;
    lsu_op       load;
    fill_command command;
    fill_command beat0;
    fill_command beat1;
    bit [30:0]   tag;
    bit [37:0]   line;
    bit [37:0]   other;
    bit [63:0]   stored;
    longint      start;
    int          way;
    int          aligned;

    // Case 1, two loads across the beat 1 tag read. The tag read is the
    // cycle two before fill_ready returns, and the second load's offset
    // is swept because its grant is not seen at the pins.
    model_case(1, "second load of a missing line probes in the tag read cycle of FILL beat 1");
    aligned = 0;
    for (int offset = -4; offset <= 1; offset++) begin
      tag  = TAG_MODEL + 31'(offset + 4);
      line = line_of(tag, SET_X);
      wait_quiet(14);
      miss_hold = 1;
      first = make_op(0, 3, point_d(tag, 0));
      issue_queue.push_back(first);
      wait_miss(line);
      way   = free_way(7'(SET_X));
      beat0 = queue_command(0, line, way, 0, cycle + 1);
      wait_command(beat0, 200);

      start  = cycle + 6;
      second = make_op(0, 3, point_d(tag, 0));
      second.not_before = start + offset;
      issue_queue.push_back(second);
      beat1 = queue_command(0, line, way, 1, start);
      wait_command(beat1, 200);
      ops.delete();
      ops.push_back(first);
      ops.push_back(second);
      wait_ops(ops);

      if (beat1.accept_cycle != start || second.accept_cycle != start + offset)
        fail($sformatf("case 1 offset %0d: FILL beat 1 accepted in cycle %0d and load in %0d, planned %0d and %0d",
                       offset, beat1.accept_cycle, second.accept_cycle, start, start + offset));
      if (second.last_go() + 3 == beat1.done_cycle - 2) begin
        $display("BENCH %s model case 1: load cycle 3 in the tag read cycle %0d at offset %0d",
                 test_name, beat1.done_cycle - 2, offset);
        aligned++;
      end
      if (first.done_cycle > beat1.done_cycle + 8 || second.done_cycle > beat1.done_cycle + 8)
        fail($sformatf("case 1 offset %0d: loads done in cycles %0d and %0d, not released by the tag write before cycle %0d",
                       offset, first.done_cycle, second.done_cycle, beat1.done_cycle));
      if (misses_for(line) != 1)
        fail($sformatf("case 1 offset %0d: %0d miss requests for line %h", offset, misses_for(line), line));
      miss_hold = 0;
      evict_and_wait(line);
    end
    if (aligned == 0)
      fail("case 1: no second load had its cycle 3 in the tag read cycle of FILL beat 1");

    // Case 2, EVICT accepted in cycle 3 of a hitting store
    model_case(2, "EVICT of the way accepted in cycle 3 of a store that hits");
    tag  = TAG_MODEL + 31'd8;
    line = line_of(tag, SET_X);
    warm_line(line);
    wait_quiet(14);
    start = cycle + 4;
    store = byte_store(point_d(tag, rng.below(8)), start);
    issue_queue.push_back(store);
    command = queue_command(1, line, find_way(line), 0, start + 4);
    wait_op(store);
    wait_command(command, 200);
    if (command.accept_cycle != store.last_go() + 3)
      fail($sformatf("case 2: EVICT accepted in cycle %0d, the store's cycle 3 was %0d",
                     command.accept_cycle, store.last_go() + 3));
    if (!beat1_dirty || !holds_byte(store, beat1_data[192 +: 64]))
      fail($sformatf("case 2: evict beat 1 dirty %b, doubleword 7 %h, store %s of %h",
                     beat1_dirty, beat1_data[192 +: 64], store.describe(), store.rs_value[7:0]));

    // Case 3, EVICT in the cycle after the merge
    model_case(3, "EVICT of the way accepted in the cycle after the store's L0 merge");
    tag  = TAG_MODEL + 31'd9;
    line = line_of(tag, SET_X);
    warm_line(line);
    wait_quiet(14);
    start = cycle + 4;
    store = byte_store(point_d(tag, rng.below(8)), start);
    issue_queue.push_back(store);
    command = queue_command(1, line, find_way(line), 0, start + 6);
    wait_op(store);
    wait_command(command, 200);
    if (command.accept_cycle != store.done_cycle)
      fail($sformatf("case 3: EVICT accepted in cycle %0d, the store merged at the end of cycle %0d",
                     command.accept_cycle, store.done_cycle - 1));
    if (!beat1_dirty || !holds_byte(store, beat1_data[192 +: 64]))
      fail($sformatf("case 3: evict beat 1 dirty %b, doubleword 7 %h, store %s of %h",
                     beat1_dirty, beat1_data[192 +: 64], store.describe(), store.rs_value[7:0]));

    // Case 4, whole-doubleword store issued with the EVICT
    model_case(4, "whole-doubleword store reaches cycle 2 while an EVICT of its way runs");
    tag  = TAG_MODEL + 31'd10;
    line = line_of(tag, SET_X);
    warm_line(line);
    wait_quiet(14);
    start   = cycle + 4;
    command = queue_command(1, line, find_way(line), 0, start);
    store   = make_op(1, 3, point_d(tag, 0));
    store.not_before = start;
    issue_queue.push_back(store);
    wait_command(command, 200);
    wait_op(store);
    if (store.accept_cycle != command.accept_cycle || store.last_go() + 2 >= command.done_cycle)
      fail($sformatf("case 4: store accepted in cycle %0d with cycle 2 in %0d, EVICT accepted in %0d and done in %0d",
                     store.accept_cycle, store.last_go() + 2, command.accept_cycle, command.done_cycle));
    if (store.done_cycle <= command.done_cycle || misses_for(line) != 1)
      fail($sformatf("case 4: store done in cycle %0d with %0d miss requests, EVICT done in %0d",
                     store.done_cycle, misses_for(line), command.done_cycle));
    wait_quiet(14);
    run_alone(make_op(0, 3, point_d(tag, 0)));

    // Case 10, split load missing on X with a store to its high half behind it
    model_case(10, "split load misses on an evicted line ahead of a store to its high half");
    tag   = TAG_MODEL + 31'd11;
    line  = line_of(tag, SET_X);
    other = line_of(tag, SET_Y);
    warm_line(line);
    warm_line(other);
    wait_quiet(14);
    command = queue_command(1, line, find_way(line), 0, cycle + 2);
    wait_command_accepted(command);
    load  = make_op(0, 1, point_d(tag, 7));
    load.not_before = cycle + 1;
    store = byte_store(point_e(tag), cycle + 2);
    issue_queue.push_back(load);
    issue_queue.push_back(store);
    ops.delete();
    ops.push_back(load);
    ops.push_back(store);
    wait_ops(ops);
    if (store.accept_cycle != load.accept_cycle + 1)
      fail($sformatf("case 10: load accepted in cycle %0d and store in %0d", load.accept_cycle, store.accept_cycle));
    if (misses_for(line) != 1 || store.done_cycle <= load.done_cycle)
      fail($sformatf("case 10: %0d miss requests for X, load done in cycle %0d and store in %0d",
                     misses_for(line), load.done_cycle, store.done_cycle));

    // Case 12, FILL beat 0 proceeds past a store waiting for its line
    model_case(12, "FILL beat 0 proceeds while a store waits for the line");
    tag  = TAG_MODEL + 31'd12;
    line = line_of(tag, SET_X);
    warm_line(line);
    wait_quiet(14);
    miss_hold = 1;
    command = queue_command(1, line, find_way(line), 0, cycle + 2);
    wait_command_accepted(command);
    store = byte_store(point_d(tag, rng.below(8)), cycle + 1);
    issue_queue.push_back(store);
    wait_miss(line);
    wait_command(command, 200);
    way   = free_way(7'(SET_X));
    beat0 = queue_command(0, line, way, 0, cycle + 1);
    wait_command(beat0, 200);
    if (store.done)
      fail("case 12: store done before FILL beat 1");
    beat1 = queue_command(0, line, way, 1, cycle + 4);
    wait_command(beat1, 200);
    wait_op(store);
    if (store.done_cycle < beat1.done_cycle)
      fail($sformatf("case 12: store done in cycle %0d, before the beat 1 tag write ended in %0d",
                     store.done_cycle, beat1.done_cycle - 1));
    miss_hold = 0;
    wait_quiet(14);
    run_alone(make_op(0, 3, point_d(tag, 0)));

    // Case 17, EVICT accepted in cycle 3, then in cycle 4, of a
    // whole-doubleword store. The store reads no bank column, so its entry
    // can drain in the first cycle after the merge, together with the late
    // dirty bit set.
    model_case(17, "EVICT of the way accepted in cycle 3 or 4 of a whole-doubleword store that hits");
    for (int late = 0; late < 2; late++) begin
      tag  = TAG_MODEL + 31'd24 + 31'(late);
      line = line_of(tag, SET_X);
      warm_line(line);
      wait_quiet(14);
      start = cycle + 4;
      store = make_op(1, 3, point_d(tag, 0));
      store.not_before = start;
      issue_queue.push_back(store);
      command = queue_command(1, line, find_way(line), 0, start + 4 + late);
      wait_op(store);
      stored = store.reverse ? {<<8{store.rs_value}} : store.rs_value;
      wait_command(command, 200);
      if (command.accept_cycle != store.last_go() + 3 + late)
        fail($sformatf("case 17: EVICT accepted in cycle %0d, the store's cycle %0d was %0d",
                       command.accept_cycle, 3 + late, store.last_go() + 3 + late));
      if (!beat1_dirty || beat1_data[192 +: 64] != stored)
        fail($sformatf("case 17: evict beat 1 dirty %b, doubleword 7 %h, store %s of %h",
                       beat1_dirty, beat1_data[192 +: 64], store.describe(), stored));
    end
  endtask

  // ----------------------------------------------------------------------
  // Protocol model cases on ordering and the store buffer
  // ----------------------------------------------------------------------

  task automatic test_model_order();
    lsu_op     ops [$];
    lsu_op     first;
    lsu_op     second;
    lsu_op     store;
    lsu_op     load;
    lsu_op     split;
    bit [30:0] tag;
    bit [37:0] line;
    bit [63:0] held [$];
    bit [63:0] loaded [$];
    longint    start;
    int        offset;

    tag  = TAG_MODEL + 31'd16;
    line = line_of(tag, SET_X);
    warm_line(line);
    warm_line(line_of(tag, SET_Y));
    for (int s = 8; s < 14; s++)
      warm_line(line_of(tag, s));
    wait_quiet(16);

    // Case 5, second byte store to D three cycles behind the first
    model_case(5, "byte store to D matches the L0 entry of another byte store three cycles older");
    offset = rng.below(8);
    start  = cycle + 4;
    first  = byte_store(point_d(tag, offset), start);
    second = byte_store(point_d(tag, (offset + rng.range(1, 7)) % 8), start + 3);
    issue_queue.push_back(first);
    issue_queue.push_back(second);
    ops.delete();
    ops.push_back(first);
    ops.push_back(second);
    wait_ops(ops);
    if (second.accept_cycle != first.accept_cycle + 3 || second.last_go() + 2 != first.done_cycle)
      fail($sformatf("case 5: stores accepted in cycles %0d and %0d, second in cycle 2 in %0d, entry written for %0d",
                     first.accept_cycle, second.accept_cycle, second.last_go() + 2, first.done_cycle));
    wait_quiet(14);
    evict_and_wait(line);
    if (!holds_byte(first, beat1_data[192 +: 64]) || !holds_byte(second, beat1_data[192 +: 64]))
      fail($sformatf("case 5: evicted doubleword %h lacks byte %h at %0d or %h at %0d", beat1_data[192 +: 64],
                     first.rs_value[7:0], first.ea[2:0], second.rs_value[7:0], second.ea[2:0]));
    warm_line(line);
    wait_quiet(14);

    // Case 6, whole-doubleword stores to F three cycles apart
    model_case(6, "whole-doubleword store to F granted while the drain takes the older store's entry");
    start  = cycle + 4;
    first  = make_op(1, 3, point_f(tag));
    second = make_op(1, 3, point_f(tag));
    first.not_before  = start;
    second.not_before = start + 3;
    issue_queue.push_back(first);
    issue_queue.push_back(second);
    ops.delete();
    ops.push_back(first);
    ops.push_back(second);
    wait_ops(ops);
    if (second.accept_cycle != first.accept_cycle + 3 || second.last_go() + 2 != first.done_cycle)
      fail($sformatf("case 6: stores accepted in cycles %0d and %0d, second in cycle 2 in %0d, entry written for %0d",
                     first.accept_cycle, second.accept_cycle, second.last_go() + 2, first.done_cycle));
    run_alone(make_op(0, 3, point_f(tag)));

    // Case 7, load of D in the first drain cycle of a byte store's entry
    model_case(7, "load of D granted in the first drain cycle of a byte store's entry");
    wait_quiet(14);
    start = cycle + 4;
    store = byte_store(point_d(tag, rng.below(8)), start);
    load  = make_op(0, 3, point_d(tag, 0));
    load.not_before = start + 3;
    issue_queue.push_back(store);
    issue_queue.push_back(load);
    ops.delete();
    ops.push_back(store);
    ops.push_back(load);
    wait_ops(ops);
    if (load.accept_cycle != store.accept_cycle + 3 || load.last_go() + 2 != store.done_cycle)
      fail($sformatf("case 7: store accepted in cycle %0d and load in %0d, load in cycle 2 in %0d, entry written for %0d",
                     store.accept_cycle, load.accept_cycle, load.last_go() + 2, store.done_cycle));

    // Case 8, six entries held on column 0 by stores and loads a cycle
    // each, then a split store at 0x17F and a whole store to F
    model_case(8, "whole-doubleword store waits in cycle 2 for L0 space behind a split store");
    wait_quiet(14);
    held.delete();
    loaded.delete();
    for (int s = 8; s < 14; s++) begin
      held.push_back(address_of(tag, s, 4 * (s % 2), 0));
      loaded.push_back(address_of(tag, s, 4 * (1 - s % 2), 0));
    end
    ops.delete();
    for (int i = 0; i < 6; i++) begin
      ops.push_back(narrow_store(held[i]));
      ops.push_back(make_op(0, 3, loaded[i]));
    end
    split = make_op(1, 1, point_d(tag, 7));
    store = make_op(1, 3, point_f(tag));
    ops.push_back(split);
    ops.push_back(store);
    for (int i = 0; i < 4; i++)
      ops.push_back(make_op(0, 3, loaded[i]));
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);
    for (int i = 1; i < 14; i++)
      if (ops[i].accept_cycle != ops[i-1].accept_cycle + 1)
        fail($sformatf("case 8: %s accepted %0d cycles after the access before it",
                       ops[i].describe(), ops[i].accept_cycle - ops[i-1].accept_cycle));
    if (store.done_cycle <= store.last_go() + 5)
      fail($sformatf("case 8: whole-doubleword store done %0d cycles after its last go, without a wait in cycle 2",
                     store.done_cycle - store.last_go()));
    ops.delete();
    foreach (held[i])
      ops.push_back(make_op(0, 3, held[i]));
    ops.push_back(make_op(0, 3, point_d(tag, 0)));
    ops.push_back(make_op(0, 3, point_e(tag)));
    ops.push_back(make_op(0, 3, point_f(tag)));
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);

    // Case 9, store and load of F in cycle 1 together. The load reads RA on
    // read port 0 behind the store, so the store's late go is on its data.
    model_case(9, "whole-doubleword store and load of F in cycle 1 in the same cycle");
    wait_quiet(14);
    start = cycle + 4;
    store = make_op(1, 3, point_f(tag));
    store.indexed     = 0;
    store.go_delay[2] = 1;
    store.not_before  = start;
    store.aim(point_f(tag));
    load = make_op(0, 3, point_f(tag));
    load.indexed    = 0;
    load.not_before = start + 1;
    load.aim(point_f(tag));
    issue_queue.push_back(store);
    issue_queue.push_back(load);
    ops.delete();
    ops.push_back(store);
    ops.push_back(load);
    wait_ops(ops);
    if (load.accept_cycle != store.accept_cycle + 1 || load.last_go() != store.last_go())
      fail($sformatf("case 9: store accepted in cycle %0d with its last go in %0d, load in %0d with its go in %0d",
                     store.accept_cycle, store.last_go(), load.accept_cycle, load.last_go()));

    // Case 11, byte load of E one cycle behind a byte store to E
    model_case(11, "load of E in cycle 2 during cycle 4 of a store to E");
    wait_quiet(14);
    start = cycle + 4;
    store = byte_store(point_e(tag), start);
    load  = make_op(0, 0, point_e(tag));
    load.not_before = start + 1;
    issue_queue.push_back(store);
    issue_queue.push_back(load);
    ops.delete();
    ops.push_back(store);
    ops.push_back(load);
    wait_ops(ops);
    if (load.accept_cycle != store.accept_cycle + 1 || load.last_go() + 2 > store.last_go() + 4)
      fail($sformatf("case 11: store accepted in cycle %0d and load in %0d, load in cycle 2 from %0d, store in cycle 4 in %0d",
                     store.accept_cycle, load.accept_cycle, load.last_go() + 2, store.last_go() + 4));

    // Case 14, load of D behind a store to D that misses
    model_case(14, "load of D waits for an older store to D that misses");
    wait_quiet(14);
    tag   = TAG_MODEL + 31'd17;
    line  = line_of(tag, SET_X);
    start = cycle + 4;
    store = byte_store(point_d(tag, rng.below(8)), start);
    load  = make_op(0, 3, point_d(tag, 0));
    load.not_before = start + 1;
    issue_queue.push_back(store);
    issue_queue.push_back(load);
    ops.delete();
    ops.push_back(store);
    ops.push_back(load);
    wait_ops(ops);
    if (misses_for(line) != 1 || load.done_cycle <= store.done_cycle)
      fail($sformatf("case 14: %0d miss requests, store done in cycle %0d and load in %0d",
                     misses_for(line), store.done_cycle, load.done_cycle));
  endtask

  // ----------------------------------------------------------------------
  // Protocol model case on cancel
  // ----------------------------------------------------------------------

  task automatic test_model_cancel();
    lsu_op       ops [$];
    lsu_op       first;
    lsu_op       second;
    fill_command beat0;
    fill_command beat1;
    bit [30:0]   tag;
    bit [37:0]   line;
    longint      start;
    int          way;
    int          aligned;

    // Case 18, case 1 with the second load cancelled in its cycle 3. Its
    // probe still runs after the unit frees and must find the line in the
    // outstanding-line table, so the sweep is that of case 1.
    model_case(18, "second load of a missing line cancelled in cycle 3, in the tag read cycle of FILL beat 1");
    aligned = 0;
    for (int offset = -4; offset <= 1; offset++) begin
      tag  = TAG_MODEL + 31'd32 + 31'(offset + 4);
      line = line_of(tag, SET_X);
      wait_quiet(14);
      miss_hold = 1;
      first = make_op(0, 3, point_d(tag, 0));
      issue_queue.push_back(first);
      wait_miss(line);
      way   = free_way(7'(SET_X));
      beat0 = queue_command(0, line, way, 0, cycle + 1);
      wait_command(beat0, 200);

      start  = cycle + 6;
      second = make_op(0, 3, point_d(tag, 0));
      second.not_before    = start + offset;
      second.cancel_offset = 3;
      issue_queue.push_back(second);
      beat1 = queue_command(0, line, way, 1, start);
      wait_command(beat1, 200);
      ops.delete();
      ops.push_back(first);
      ops.push_back(second);
      wait_ops(ops);

      // A late miss request from the cancelled probe shows within a few cycles
      repeat (4) @(posedge clk);

      if (beat1.accept_cycle != start || second.accept_cycle != start + offset)
        fail($sformatf("case 18 offset %0d: FILL beat 1 accepted in cycle %0d and load in %0d, planned %0d and %0d",
                       offset, beat1.accept_cycle, second.accept_cycle, start, start + offset));
      if (!second.cancelled || second.cancel_cycle != second.last_go() + 3)
        fail($sformatf("case 18 offset %0d: second load cancelled %b in cycle %0d, its cycle 3 was %0d",
                       offset, second.cancelled, second.cancel_cycle, second.last_go() + 3));
      if (second.cancel_cycle == beat1.done_cycle - 2) begin
        $display("BENCH %s model case 18: load cancelled in cycle 3 in the tag read cycle %0d at offset %0d",
                 test_name, beat1.done_cycle - 2, offset);
        aligned++;
      end
      if (first.done_cycle > beat1.done_cycle + 8)
        fail($sformatf("case 18 offset %0d: first load done in cycle %0d, not released by the tag write before cycle %0d",
                       offset, first.done_cycle, beat1.done_cycle));
      if (misses_for(line) != 1)
        fail($sformatf("case 18 offset %0d: %0d miss requests for line %h", offset, misses_for(line), line));
      miss_hold = 0;
      evict_and_wait(line);
    end
    if (aligned == 0)
      fail("case 18: no cancelled load had its cycle 3 in the tag read cycle of FILL beat 1");
  endtask

  // ----------------------------------------------------------------------
  // Test: address errors and error registers
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_ERROR = 31'h0008_0000;

  task automatic test_errors();
    lsu_op     op;
    lsu_op     older;
    lsu_op     younger;
    lsu_op     ops [$];
    bit [63:0] bad [6];
    bit [63:0] ea;
    bit [31:0] data;
    bit        error;
    longint    latest;
    int        size;

    cycle_limit = 40000;
    for (int s = 64; s < 68; s++)
      warm_line(line_of(TAG_ERROR, s));
    wait_quiet(16);

    apb_expect(12'h000, ID_VALUE, "ID");
    apb_expect(12'h004, 32'(ALL_UNITS), "CTRL");
    apb_expect(12'h008, 32'h0000_0002, "STATUS");
    check_error_registers("after reset");

    // unmapped offsets
    apb_access(0, 12'h020, 0, data, error);
    if (!error || data != 0)
      fail($sformatf("read of offset 020 returned %h with pslverr %b", data, error));
    apb_access(0, 12'hFFC, 0, data, error);
    if (!error || data != 0)
      fail($sformatf("read of offset FFC returned %h with pslverr %b", data, error));
    apb_write(12'h100, 32'hFFFF_FFFF, 1);
    apb_expect(12'h004, 32'(ALL_UNITS), "CTRL after an unmapped write");

    // first error, then overflow
    bad[0] = address_of(TAG_ERROR, 64, 1, 0) | 64'h0000_1000_0000_0000;
    bad[1] = address_of(TAG_ERROR, 65, 2, 0) | 64'h8000_0000_0000_0000;
    bad[2] = 64'h0000_0FFF_FFFF_FFFC;
    bad[3] = 64'hFFFF_FFFF_FFFF_FFFC;
    bad[4] = 64'h0000_0FFF_FFFF_FFFF;
    bad[5] = address_of(TAG_ERROR + 31'd9, 66, 0, 0) | 64'h0010_0000_0000_0000;
    op = make_op(0, 3, bad[0]);
    run_alone(op);
    wait_quiet(8);
    check_error_registers("first error");
    op = make_op(1, 3, bad[1]);
    op.update = 1;
    op.aim(bad[1]);
    run_alone(op);
    wait_quiet(8);
    check_error_registers("second error");
    apb_write(12'h00C, 32'h0000_0001, 0);
    check_error_registers("overflow left");
    apb_write(12'h00C, 32'h0000_0002, 0);
    check_error_registers("cleared");

    // every form, aliased stores
    for (int i = 0; i < 6; i++)
      for (int store = 0; store < 2; store++)
        for (int update = 0; update < 2; update++) begin
          op = make_op(store, (i == 4) ? 1 : 3, bad[i]);
          op.update  = update;
          op.indexed = (i + store) % 2;
          op.aim(bad[i]);
          run_alone(op);
        end
    wait_quiet(8);
    check_error_registers("all forms");
    apb_write(12'h01C, 32'h1234_5678, 0);
    apb_write(12'h00C, 32'h0000_0003, 0);
    check_error_registers("count cleared");

    // EA wraps to a good address
    op = make_op(0, 3, 64'h40);
    op.indexed  = 0;
    op.imm      = 16'h0140;
    op.ra_value = 64'hFFFF_FFFF_FFFF_FF00;
    op.compute();
    if (op.fault || op.ea != 64'h40)
      fail("bench arithmetic: wrapped EA");
    run_alone(op);

    // two errors complete in one cycle
    ops.delete();
    op = make_op(0, 3, bad[0]);
    op.indexed     = 1;
    op.go_delay[1] = 3;
    op.aim(bad[0]);
    ops.push_back(op);
    op = make_op(1, 2, bad[1]);
    op.indexed     = 0;
    op.go_delay[0] = 2;
    op.aim(bad[1]);
    ops.push_back(op);
    wait_quiet(14);
    foreach (ops[i])
      issue_queue.push_back(ops[i]);
    wait_ops(ops);
    if (ops[0].done_cycle != ops[1].done_cycle)
      fail("two address errors were meant to complete in one cycle");
    wait_quiet(8);
    check_error_registers("two errors in one cycle");

    // An address error stays pending through its cycle 2 and is ordered
    // by address bits 43:3, so a younger access to the same bytes whose
    // cycle 2 meets it is held there for one cycle at most. One to other
    // bytes is not held once the error has its EA.
    for (int delay = 0; delay < 3; delay++)
      for (int kind = 0; kind < 3; kind++)
        for (int apart = 0; apart < 2; apart++) begin
          ea    = address_of(TAG_ERROR, 64 + kind, rng.below(8), 0);
          older = make_op(kind != 1, 3, ea | 64'h0000_1000_0000_0000);
          older.indexed     = 1;
          older.go_delay[1] = delay;
          older.aim(ea | 64'h0000_1000_0000_0000);
          if (apart)
            ea = {ea[63:6], ea[5:3] + 3'(rng.range(1, 7)), 3'd0};
          size    = rng.below(4);
          younger = make_op(kind != 0, size, ea + 64'((rng.below(8) >> size) << size));
          younger.indexed = 0;
          younger.aim(younger.ea);
          ops.delete();
          ops.push_back(older);
          ops.push_back(younger);
          wait_quiet(14);
          foreach (ops[i])
            issue_queue.push_back(ops[i]);
          wait_ops(ops);
          latest = younger.last_go() + 5;
          if (older.last_go() + 6 > latest && !(apart && delay < 2))
            latest = older.last_go() + 6;
          if (younger.accept_cycle != older.accept_cycle + 1)
            fail($sformatf("%s accepted %0d cycles after %s, planned 1",
                           younger.describe(), younger.accept_cycle - older.accept_cycle, older.describe()));
          else if (younger.done_cycle > latest)
            fail($sformatf("%s done in cycle %0d behind %s, held past the error's cycle 2 (latest %0d)",
                           younger.describe(), younger.done_cycle, older.describe(), latest));
        end
    wait_quiet(8);
    check_error_registers("errors ahead of aliased accesses");

    // cancelled error, in cycles 0 to 2
    for (int offset = 0; offset < 3; offset++) begin
      op = make_op(offset % 2, 3, bad[2]);
      op.cancel_offset = offset;
      run_alone(op);
      if (!op.cancelled)
        fail($sformatf("%s was meant to be cancelled in its cycle %0d", op.describe(), offset));
      wait_quiet(8);
      check_error_registers($sformatf("error cancelled in cycle %0d", offset));
    end

    // Every unit and form, each recorded alone. CTRL leaves one unit
    // enabled, so the error comes from that unit.
    for (int u = 0; u < NUM_UNITS; u++) begin
      apb_write(12'h004, 32'(1 << u), 0);
      for (int form = 0; form < 4; form++) begin
        apb_write(12'h00C, 32'h0000_0003, 0);
        op = make_op(form % 2, 3, bad[(u + form) % 6]);
        op.update  = form / 2;
        op.indexed = (u + form / 2) % 2;
        op.aim(bad[(u + form) % 6]);
        run_alone(op);
        if (op.unit != u)
          fail($sformatf("%s did not go to the one enabled unit %0d", op.describe(), u));
        wait_quiet(8);
        check_error_registers($sformatf("unit %0d %s%s", u, op.store ? "store" : "load",
                                        op.update ? " with update" : ""));
      end
    end
    apb_write(12'h004, 32'(ALL_UNITS), 0);

    // aliased memory unchanged
    for (int s = 64; s < 68; s++)
      for (int d = 0; d < 8; d++)
        issue_queue.push_back(make_op(0, 3, address_of(TAG_ERROR, s, d, 0)));
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Test: core reset alone in mid-traffic
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_RESET = 31'h0009_0000;

  task automatic test_reset_core();
    bit [37:0] pool [$];
    bit [31:0] data;
    bit        error;

    cycle_limit = 16000;
    for (int s = 10; s < 14; s++) begin
      pool.push_back(line_of(TAG_RESET, s));
      pool.push_back(line_of(TAG_RESET + 31'd1, s));
      pool.push_back(line_of(TAG_RESET + 31'd2, s));
    end
    for (int s = 10; s < 14; s++)
      warm_line(line_of(TAG_RESET, s));
    wait_quiet(16);

    miss_ready_pct  = 70;
    evict_ready_pct = 70;
    fill_gap_max    = 2;
    traffic_on      = 1;
    apb_traffic_on  = 1;
    fork
      traffic(pool, 100000, 0, 20, 20);
      apb_traffic();
    join_none

    for (int round = 0; round < 2; round++) begin
      repeat (300) @(posedge clk);

      // APB read across reset entry
      fork
        begin
          bit [31:0] rdata;
          bit        rerror;
          apb_access(0, 12'h000, 0, rdata, rerror);
        end
      join_none
      repeat (2) @(posedge pclk);
      rst_request = 0;
      apb_pause   = 1;
      repeat (40) @(posedge clk);

      // accesses during core reset
      apb_access(0, 12'h000, 0, data, error);
      if (!error)
        fail("APB read during core reset completed without pslverr");
      apb_access(1, 12'h004, 32'h0000_0001, data, error);
      if (!error)
        fail("APB write during core reset completed without pslverr");
      repeat (30) @(posedge clk);

      // first ready cycle
      warm_line(line_of(TAG_RESET + 31'd7, 20 + round));
      rst_request = 1;
      repeat (40) @(posedge clk);
      apb_access(0, 12'h008, 0, data, error);
      if (error || data[0] != 1)
        fail($sformatf("STATUS during the tag clear read %h with pslverr %b", data, error));
      while (!clear_done)
        @(posedge clk);
      repeat (2) @(posedge clk);
      if (first_accept_cycle != first_ready_cycle)
        fail($sformatf("no operation accepted in the first ready cycle %0d after reset", first_ready_cycle));
      if (first_fill_accept != first_fill_ready)
        fail($sformatf("no fill command accepted in the first cycle %0d of fill_ready after reset", first_fill_ready));
      apb_expect(12'h004, 32'(ALL_UNITS), "CTRL after core reset");
      apb_expect(12'h01C, 0, "ERR_COUNT after core reset");
      apb_pause = 0;
    end

    repeat (300) @(posedge clk);
    traffic_on     = 0;
    apb_traffic_on = 0;
    repeat (20) @(posedge pclk);
    test_scan_shift();
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Scan shift with a fill beat under way
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_SCAN = 31'h0011_0000;
  localparam int        SET_SCAN = 44;

  // A FILL beat 0 is accepted and scan_en rises before its bank write, so
  // the banks must keep the first half of the old line. Both clocks then
  // run at the shift period, and both resets follow because every flip-flop
  // has shifted. After the tag clear, a FILL beat 1 alone marks the way
  // valid, and the first half of the line reads back as the banks hold it.
  task automatic test_scan_shift();
    bit [37:0] old_line;
    bit [37:0] new_line;

    miss_ready_pct  = 100;
    evict_ready_pct = 100;
    fill_gap_max    = 0;
    wait_quiet(14);
    flush_cache();
    old_line = line_of(TAG_SCAN, SET_SCAN);
    new_line = line_of(TAG_SCAN + 31'd2, SET_SCAN);
    warm_line_way(old_line, 3);
    wait_quiet(14);

    enqueue_command(0, 7'(SET_SCAN), 2'd3, 0, TAG_SCAN + 31'd1);
    do
      @(posedge clk);
    while (!fill_accepted_now);
    @(negedge clk);
    scan_hold = 1;
    scan_en   = 1;
    shift_clk = 1;
    repeat (4) @(negedge clk);
    rst_request       = 0;
    apb_reset_request = 0;
    repeat (8) @(negedge clk);
    scan_en   = 0;
    shift_clk = 0;
    repeat (4) @(posedge pclk);
    scan_hold = 0;
    repeat (60) @(posedge clk);
    apb_reset_request = 1;
    rst_request       = 1;
    while (!clear_done)
      @(posedge clk);
    wait_quiet(14);

    for (int i = 0; i < 4; i++)
      back_memory[longint'({new_line, 3'(i)})] = back_doubleword(longint'({old_line, 3'(i)}));
    line_state[longint'(new_line)] = LINE_WARM;
    enqueue_command(0, 7'(SET_SCAN), 2'd3, 1, TAG_SCAN + 31'd2);
    wait_quiet(14);
    for (int i = 0; i < 8; i++)
      run_alone(make_op(0, 3, address_of(TAG_SCAN + 31'd2, SET_SCAN, i, 0)));
  endtask

  // ----------------------------------------------------------------------
  // Test: APB reset alone in mid-transfer
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_APB = 31'h000A_0000;

  task automatic test_reset_apb();
    bit [37:0]   pool [$];
    apb_transfer transfer;
    apb_transfer first;
    int          waited;

    cycle_limit = 12000;
    for (int s = 30; s < 34; s++) begin
      pool.push_back(line_of(TAG_APB, s));
      pool.push_back(line_of(TAG_APB + 31'd1, s));
    end
    for (int s = 30; s < 34; s++)
      warm_line(line_of(TAG_APB, s));
    wait_quiet(16);

    miss_ready_pct  = 80;
    evict_ready_pct = 80;
    traffic_on      = 1;
    fork
      traffic(pool, 100000, 0, 20, 10);
    join_none

    // reset in each transfer phase
    for (int depth = 0; depth < 4; depth++) begin
      repeat (60) @(posedge clk);
      transfer = new(depth == 3, depth == 3 ? 12'h004 : 12'h000, 32'(ALL_UNITS));
      apb_queue.push_back(transfer);
      waited = 0;
      while (!(apb_current == transfer && (depth == 0 ? apb_state == APB_SETUP :
                                           apb_state == APB_ACCESS && apb_wait >= depth - 1))) begin
        @(posedge pclk);
        if (++waited == 200) begin
          fail("APB transfer never reached the phase for the reset");
          break;
        end
      end
      apb_reset_request = 0;
      @(posedge pclk);
      if (!transfer.abandoned && !transfer.done)
        fail("APB reset did not abandon the transfer");
      repeat (5) @(posedge pclk);

      // access right after release
      first = new(0, 12'h000, 0);
      apb_queue.push_back(first);
      apb_reset_request = 1;
      waited = 0;
      while (!first.done && waited < 600) begin
        @(posedge pclk);
        waited++;
      end
      if (!first.done || first.abandoned)
        fail("APB read in the first cycle after reset did not complete");
      else if (first.error || first.rdata != ID_VALUE)
        fail($sformatf("APB read in the first cycle after reset returned %h with pslverr %b",
                       first.rdata, first.error));
    end

    // unit enables under traffic
    apb_write(12'h004, 32'h0000_0003, 0);
    apb_expect(12'h004, 32'h0000_0003, "CTRL two units");
    repeat (150) @(posedge clk);
    apb_write(12'h004, 32'h0000_0000, 0);
    repeat (80) @(posedge clk);
    apb_write(12'h004, 32'h0000_0020, 0);
    repeat (100) @(posedge clk);
    apb_write(12'h004, 32'(ALL_UNITS), 0);
    apb_expect(12'h000, ID_VALUE, "ID");

    repeat (200) @(posedge clk);
    traffic_on = 0;
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Test: random mix
  // ----------------------------------------------------------------------

  localparam bit [30:0] TAG_RANDOM = 31'h0010_0000;

  task automatic test_random();
    bit [37:0] pool [$];
    int        set;
    int        way;

    cycle_limit = 16000;
    for (int s = 20; s < 26; s++)
      for (int t = 0; t < 6; t++)
        pool.push_back(line_of(TAG_RANDOM + 31'(t * 16'h111), s));

    miss_ready_pct  = 60;
    evict_ready_pct = 60;
    fill_gap_max    = 3;
    cancel_permille = 8;
    issue_pct       = 80;
    traffic_on      = 1;
    apb_traffic_on  = 1;
    fork
      traffic(pool, 1300, 3, 15, 15);
      apb_traffic();
    join_none

    while (next_seq < 1300 || issue_queue.size() > 0) begin
      repeat (40) @(posedge clk);
      if (rng.chance(30) && cmd_queue.size() == 0) begin
        set = rng.range(20, 25);
        way = rng.below(4);
        if (way_reserved[set][way] == 0 && way_state[set][way] != WAY_FILLING)
          enqueue_command(1, 7'(set), 2'(way), 0, 0);
      end
      if (rng.chance(4))
        fork
          apb_write(12'h004, 32'(rng.range(1, (1 << NUM_UNITS) - 1)), 0);
        join_none
      if (cycle > 13000)
        break;
    end
    apb_write(12'h004, 32'(ALL_UNITS), 0);
    traffic_on     = 0;
    apb_traffic_on = 0;
    repeat (20) @(posedge pclk);
    finish_test();
  endtask

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin
    bit [63:0] name_hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + 64'(test_name[i]);
    rng = new(64'(seed) * 64'h1_0000_0001 + name_hash);
    for (int r = 0; r < 32; r++) begin
      regs[r]       = rng.next64();
      lock_count[r] = 0;
    end
    for (int u = 0; u < NUM_UNITS; u++)
      unit_op[u] = null;
    for (int s = 0; s < 128; s++)
      for (int w = 0; w < 4; w++) begin
        way_state[s][w]    = WAY_INVALID;
        way_tag[s][w]      = 0;
        way_dirty[s][w]    = 0;
        way_reserved[s][w] = 0;
        way_since[s][w]    = 0;
        way_written[s][w]  = 0;
      end
    $display("BENCH %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    start_up();
    case (test_name)
      "workload":       test_workload();
      "workload_mixed": test_workload_mixed();
      "latency":        test_latency();
      "split":          test_split();
      "cancel":         test_cancel();
      "order":          test_order();
      "fill_evict":     test_fill_evict();
      "errors":         test_errors();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "random":         test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
