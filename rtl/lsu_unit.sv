// ----------------------------------------------------------------------
// lsu_unit.sv  Load/store unit with operands and EA adder
// ----------------------------------------------------------------------

module lsu_unit
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  // Acceptance
  input  logic                         accept,
  input  operation_t                   accept_operation,
  input  logic [63:0]                  accept_immediate,
  input  logic [2:0]                   accept_presented,

  // Read ports
  input  logic [2:0]                   present,
  input  logic [2:0]                   capture,
  input  logic                         presented_left,
  input  logic [63:0]                  rp0_data,
  input  logic [63:0]                  rp1_data,
  input  logic [63:0]                  rp2_data,
  input  logic                         cancel,

  // Memory request and probe outcome
  input  logic                         grant,
  input  logic [1:0]                   probe_owner,
  input  logic [1:0]                   probe_miss,
  input  logic                         probe_replay_high,
  input  logic [1:0][MISS_ENTRIES-1:0] probe_wait_mask,
  input  logic [MISS_ENTRIES-1:0]      line_cleared,

  // Fill command hold
  input  logic                         store_hold_accept,
  input  logic                         store_hold_continue,
  input  logic [SET_BITS-1:0]          fill_set,
  input  logic [SET_BITS-1:0]          command_set,

  // State
  output logic                         busy,
  output logic                         busy_copy,
  output logic                         free_next,
  output logic                         fault,
  output logic                         fault_copy,
  output operation_t                   operation,
  output logic [2:0]                   need,
  output logic                         in_address,
  output logic                         in_request,
  output logic                         in_probe,
  output logic                         in_finish,
  output logic                         pending,
  output logic                         pending_without_ea,
  output logic                         set_hold,

  // Address
  output logic [63:0]                  ea,
  output logic [DW_BITS-1:0]           second_dw,
  output logic                         split,
  output logic [COLUMNS-1:0]           low_columns,
  output logic [COLUMNS-1:0]           high_columns,
  output logic [1:0]                   pipes,
  output logic [63:0]                  store_data,

  // Address for the pair compares, carry-save form
  output logic [DW_BITS-1:0]           dw_base_now,
  output logic [DW_BITS-1:0]           dw_carry_now,
  output logic                         split_now,
  output logic [COLUMNS-1:0]           columns_now,
  output logic [1:0]                   pipes_now
);

  unit_state_t             state;
  unit_state_t             state_next;
  unit_state_t             state_kept;
  logic                    in_idle;
  logic                    in_operands;
  logic                    cancellable;
  logic                    cancelled;
  logic                    address_fault;
  logic                    request_flag;
  logic                    request_kept;
  logic                    pending_kept;
  logic                    pending_without_ea_kept;
  logic [2:0]              have;
  logic [2:0]              have_next;
  logic [2:0]              needed;
  logic                    operands_done;
  logic [MISS_ENTRIES-1:0] wait_mask;
  logic                    missing_low;
  logic                    missing_high;
  logic                    missing;
  logic                    replay;
  logic [MISS_ENTRIES-1:0] miss_mask;
  logic                    released;

  logic [63:0]             operand_a;
  logic [63:0]             operand_b;
  logic                    operand_a_clk;
  logic                    operand_b_clk;
  logic                    store_data_clk;
  logic                    address_clk;

  logic [63:0]             ea_sum;
  logic [DW_BITS-1:0]      next_dw;
  logic [2:0]              span;
  logic                    split_sum;
  logic                    address_error;
  logic                    whole;
  logic [COLUMNS-1:0]      low_columns_sum;
  logic [COLUMNS-1:0]      high_columns_sum;
  logic [DW_BITS-1:0]      second_sum;
  logic [1:0]              pipes_sum;
  logic                    low_carry;
  logic [DW_BITS-1:0]      dw_half;
  logic [DW_BITS-2:0]      dw_generate;
  logic [SET_BITS-1:0]     low_set_now;
  logic [SET_BITS-1:0]     high_set_now;
  logic                    incoming_hit;
  logic                    held_hit;

  // ---- State decode ----------------------------------------------------

  assign in_idle     = (state == UNIT_IDLE);
  assign in_operands = (state == UNIT_OPERANDS);
  assign in_address  = (state == UNIT_ADDRESS);
  assign in_probe    = (state == UNIT_PROBE);
  assign in_finish   = (state == UNIT_FINISH);

  // ---- Operation register ----------------------------------------------

  always_ff @(posedge clk) begin
    if (accept)
      operation <= accept_operation;
  end

  // ---- Operand captures ------------------------------------------------

  assign needed = {operation.store, operation.indexed, 1'b1};

  // Presentation wanted
  always_ff @(posedge clk) begin
    if (core_reset)
      need <= '0;
    else if (accept)
      need <= {accept_operation.store, accept_operation.indexed, 1'b1} & ~accept_presented;
    else if (cancel)
      need <= '0;
    else
      need <= need & ~present;
  end

  // Operands held
  assign have_next     = have | capture;
  assign operands_done = &(have_next | ~needed);

  always_ff @(posedge clk) begin
    if (accept)
      have <= '0;
    else
      have <= have_next;
  end

  // The operands take the EA and zero at the end of cycle 1. The base
  // register then serves as the EA register, and the compare sources below
  // need no select between the adder and a register.
  lsu_clock_gate u_operand_a_gate (
    .clk       (clk),
    .enable    (capture[0] | in_address),
    .scan_en   (scan_en),
    .gated_clk (operand_a_clk)
  );

  always_ff @(posedge operand_a_clk)
    operand_a <= in_address ? ea_sum : rp0_data;

  // An idle unit loads the immediate in every cycle, so the one of the
  // accepting cycle stays, and an index go replaces it. The late issue
  // valid then reaches neither the gate enable nor the select, because the
  // gate's clock arrives a tree level ahead of the registers behind it.
  lsu_clock_gate u_operand_b_gate (
    .clk       (clk),
    .enable    (in_idle | capture[1] | in_address),
    .scan_en   (scan_en),
    .gated_clk (operand_b_clk)
  );

  always_ff @(posedge operand_b_clk)
    operand_b <= in_idle ? accept_immediate : (in_address ? '0 : rp1_data);

  // Store data
  lsu_clock_gate u_store_data_gate (
    .clk       (clk),
    .enable    (capture[2]),
    .scan_en   (scan_en),
    .gated_clk (store_data_clk)
  );

  always_ff @(posedge store_data_clk)
    store_data <= rp2_data;

  // ---- EA adder, cycle 1 -----------------------------------------------

  // The second doubleword comes from its own adder rather than an
  // incrementer after the EA, to keep the set compare short.
  assign ea_sum  = operand_a + operand_b;
  assign next_dw = DW_BITS'((operand_a[43:0] + operand_b[43:0] + 44'd8) >> 3);

  // Split and address error
  assign span      = 3'((4'd1 << operation.size) - 4'd1);
  assign split_sum = (ea_sum[2:0] > ~span);

  assign address_error = (|ea_sum[63:44]) | (split_sum & (&ea_sum[43:3]));

  // A whole aligned doubleword store reads only the tags
  assign whole = operation.store & (&operation.size) & (ea_sum[2:0] == 3'd0);

  // Bank columns and pipes
  assign low_columns_sum  = whole ? '0 : COLUMNS'(1) << ea_sum[4:3];
  assign high_columns_sum = split_sum ? COLUMNS'(1) << 2'(ea_sum[4:3] + 2'd1) : '0;
  assign second_sum       = split_sum ? next_dw : ea_sum[43:3];
  assign pipes_sum        = {split_sum | operation.store, split_sum | ~operation.store};

  // ---- Address register ------------------------------------------------

  lsu_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (in_address),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  assign ea = operand_a;

  always_ff @(posedge address_clk) begin
    second_dw    <= second_sum;
    split        <= split_sum;
    low_columns  <= low_columns_sum;
    high_columns <= high_columns_sum;
    pipes        <= pipes_sum;
  end

  // ---- Pair compare sources --------------------------------------------

  // The pair compares take the doubleword as base + carry, one full-adder
  // stage after the operands, and never wait for the adder. Bit 0 of the
  // carry word is always clear, so a compare can add the second doubleword
  // of a split there.
  assign low_carry    = (operand_a[2:0] > ~operand_b[2:0]);
  assign dw_half      = operand_a[43:3] ^ operand_b[43:3];
  assign dw_generate  = operand_a[42:3] & operand_b[42:3];
  assign dw_base_now  = dw_half ^ DW_BITS'(low_carry);
  assign dw_carry_now = {dw_generate[DW_BITS-2:1], dw_generate[0] | (dw_half[0] & low_carry), 1'b0};

  assign split_now    = split_sum;
  assign columns_now  = low_columns_sum | high_columns_sum;
  assign pipes_now    = pipes_sum;

  // ---- Fill command hold -----------------------------------------------

  // Compared and registered in every cycle, so the late fill port inputs
  // never reach the request loop of cycle 2. The incoming and the held set
  // are compared side by side, and the late acceptance only picks one.
  assign low_set_now  = ea_sum[12:6];
  assign high_set_now = second_sum[DW_SET_LSB +: SET_BITS];
  assign incoming_hit = (low_set_now == fill_set) | (high_set_now == fill_set);
  assign held_hit     = (low_set_now == command_set) | (high_set_now == command_set);

  always_ff @(posedge clk) begin
    if (core_reset)
      set_hold <= 1'b0;
    else
      set_hold <= (store_hold_accept & incoming_hit) | (store_hold_continue & held_hit);
  end

  // ---- Probe outcome ---------------------------------------------------

  // A split that misses on both halves waits for its low line first
  assign missing_low  = probe_owner[0] & probe_miss[0];
  assign missing_high = probe_owner[1] & probe_miss[1];
  assign missing      = missing_low | missing_high;
  assign replay       = ~missing_low & probe_replay_high;
  assign miss_mask    = missing_low ? probe_wait_mask[0] : probe_wait_mask[1];
  assign released     = |(wait_mask & line_cleared);

  always_ff @(posedge clk) begin
    if (in_probe)
      wait_mask <= miss_mask;
  end

  // ---- State machine ---------------------------------------------------

  // Next state without a cancel
  always_comb begin
    state_kept = state;
    case (state)
      UNIT_IDLE:
        if (accept)
          state_kept = UNIT_OPERANDS;
      UNIT_OPERANDS:
        if (operands_done)
          state_kept = UNIT_ADDRESS;
      UNIT_ADDRESS:
        state_kept = UNIT_REQUEST;
      UNIT_REQUEST:
        if (address_fault)
          state_kept = UNIT_IDLE;
        else if (grant)
          state_kept = UNIT_PROBE;
      UNIT_PROBE:
        if (missing && replay)
          state_kept = UNIT_REQUEST;
        else if (missing)
          state_kept = UNIT_WAIT;
        else
          state_kept = UNIT_FINISH;
      UNIT_FINISH:
        state_kept = UNIT_IDLE;
      UNIT_WAIT:
        if (released)
          state_kept = UNIT_REQUEST;
      UNIT_RETIRE:
        if (!presented_left)
          state_kept = UNIT_IDLE;
    endcase
  end

  // The cancel comes late and is applied last. It frees the unit, or parks
  // it in RETIRE while one of its requests is still on a pin.
  assign cancellable = (state != UNIT_IDLE) & (state != UNIT_FINISH) & (state != UNIT_RETIRE);
  assign cancelled   = cancel & cancellable;
  assign state_next  = unit_state_t'(cancelled ? ((in_operands & presented_left) ? UNIT_RETIRE : UNIT_IDLE) : state_kept);

  // The address check of cycle 1 acts from its own register in cycle 2,
  // where it masks the request and frees the unit. This keeps the adder out
  // of the issue choice and of the state and flag registers. The register
  // is set only for a unit that moves on to REQUEST, so it needs no decode.
  //
  // The busy and fault pins have registers of their own, to meet the west
  // output budget, and the copies feed the ordering matrix and the error
  // record. Synthesis must keep the copies apart from the pin registers.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state         <= UNIT_IDLE;
      address_fault <= 1'b0;
      busy          <= 1'b0;
      busy_copy     <= 1'b0;
      fault         <= 1'b0;
      fault_copy    <= 1'b0;
    end else begin
      state         <= state_next;
      address_fault <= in_address & address_error & ~cancel;
      busy          <= ~free_next;
      busy_copy     <= ~free_next;
      fault         <= address_fault & ~cancel;
      fault_copy    <= address_fault & ~cancel;
    end
  end

  // Flags of the request loop, kept as flip-flops of their own rather than
  // decoded from the state. A cancel clears all three.
  assign request_kept            = (state_kept == UNIT_REQUEST);
  assign pending_without_ea_kept = (state_kept == UNIT_OPERANDS) | (state_kept == UNIT_ADDRESS);
  assign pending_kept            = pending_without_ea_kept
                                 | (state_kept == UNIT_REQUEST) | (state_kept == UNIT_PROBE)
                                 | (state_kept == UNIT_WAIT) | ((state_kept == UNIT_FINISH) & operation.store);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_flag       <= 1'b0;
      pending            <= 1'b0;
      pending_without_ea <= 1'b0;
    end else begin
      request_flag       <= request_kept & ~cancelled;
      pending_without_ea <= pending_without_ea_kept & ~cancelled;
      pending            <= pending_kept & ~cancelled;
    end
  end

  // A faulting unit keeps its request flag and stays pending through cycle
  // 2. Its request is masked here, one gate ahead of the arbiter, and its
  // pending bit can only hold a younger unit for that one cycle.
  assign in_request = request_flag & ~address_fault;

  // Freeing, written flat so that the late cancel and go inputs enter last
  // on their way to the issue choice
  assign free_next = ((state == UNIT_IDLE) & ~accept)
                   | in_finish
                   | address_fault
                   | (in_address & cancel)
                   | (((state == UNIT_REQUEST) | in_probe | (state == UNIT_WAIT)) & cancel)
                   | ((((state == UNIT_OPERANDS) & cancel) | (state == UNIT_RETIRE)) & ~presented_left);

endmodule
