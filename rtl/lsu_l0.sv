// ----------------------------------------------------------------------
// lsu_l0.sv  Eight-entry doubleword store buffer
// ----------------------------------------------------------------------

module lsu_l0
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       scan_en,

  // Lookup in cycle 2, one for each pipe, and its result in cycle 3
  input  logic [1:0][DW_BITS-1:0]    lookup_dw,
  input  logic [1:0]                 lookup_store,
  output logic [1:0][L0_ENTRIES-1:0] lookup_match,
  output logic [1:0]                 lookup_hit,
  output logic [1:0][63:0]           lookup_data,

  // Cycle 4 merge, half 0 is the low or only doubleword
  input  logic                       merge_planned,
  input  logic                       merge_enable,
  input  logic                       merge_second,
  input  logic [1:0][DW_BITS-1:0]    merge_dw,
  input  logic [1:0][1:0]            merge_way,
  input  logic [1:0]                 merge_hit,
  input  logic [1:0][L0_ENTRIES-1:0] merge_match,
  input  logic [1:0][63:0]           merge_data,

  // Drain exclusions
  input  logic [COLUMNS-1:0]         probe_columns,
  input  logic                       fill_bank_active,
  input  logic [1:0]                 fill_way,
  input  logic [L0_ENTRIES-1:0]      finish_targets,

  // Drain
  output logic [WAYS*COLUMNS-1:0]    drain_bank,
  output logic [ROW_BITS-1:0]        drain_row,
  output logic [63:0]                drain_data,

  // Fill guard
  input  logic [SET_BITS-1:0]        fill_set,
  output logic                       fill_conflict,

  // Occupancy
  output logic [3:0]                 free_next,
  output logic [3:0]                 count,
  output logic                       empty
);

  logic [L0_ENTRIES-1:0]                   valid;
  logic [L0_ENTRIES-1:0][DW_BITS-1:0]      entry_dw;
  logic [L0_ENTRIES-1:0][1:0]              entry_way;
  logic [L0_ENTRIES-1:0][63:0]             entry_data;
  logic [L0_ENTRIES-1:0][L0_ENTRIES-1:0]   older;

  logic [L0_ENTRIES-1:0]                   first_free;
  logic [L0_ENTRIES-1:0]                   second_free;
  logic [L0_ENTRIES-1:0]                   target_low;
  logic [L0_ENTRIES-1:0]                   target_high;
  logic [L0_ENTRIES-1:0]                   planned_low;
  logic [L0_ENTRIES-1:0]                   planned_high;
  logic [L0_ENTRIES-1:0]                   write_low;
  logic [L0_ENTRIES-1:0]                   write_high;
  logic [L0_ENTRIES-1:0]                   allocate;
  logic [1:0][L0_ENTRIES-1:0]              store_match;
  logic [L0_ENTRIES-1:0]                   store_targets;
  logic [L0_ENTRIES-1:0]                   held;
  logic [2:0][L0_ENTRIES-1:0]              slot;
  logic [2:0]                              slot_valid;
  logic [2:0]                              slot_held;
  logic [2:0][COLUMNS-1:0]                 slot_column;
  logic [2:0][WAYS*COLUMNS-1:0]            slot_bank;
  logic [2:0][ROW_BITS-1:0]                slot_row;
  logic [2:0][63:0]                        slot_data;
  logic [2:0]                              candidate;
  logic [2:0]                              choose;
  logic [L0_ENTRIES-1:0]                   drain_select;
  logic [1:0]                              allocations;
  logic [2:0]                              remaining;
  logic                                    low_new;
  logic                                    drain_valid;
  logic [L0_ENTRIES-1:0][WAYS*COLUMNS-1:0] entry_bank;
  logic [L0_ENTRIES-1:0][1:0]              entry_column;
  logic [L0_ENTRIES-1:0][ROW_BITS-1:0]     entry_row;
  logic [L0_ENTRIES-1:0][SET_BITS-1:0]     entry_set;

  // ---- Lookup ----------------------------------------------------------

  // The compare runs in cycle 2 on the granted doubleword and is registered,
  // so no compare reaches the drain choice. An entry that drains at the same
  // edge drops out of the result. Only a whole-doubleword store can meet
  // that, because every other probe keeps its column from the drain, and
  // such a store then takes a new entry.
  for (genvar p = 0; p < 2; p++) begin : gen_lookup
    logic [L0_ENTRIES-1:0] match_now;
    logic [L0_ENTRIES-1:0] store_match_now;

    for (genvar e = 0; e < L0_ENTRIES; e++) begin : gen_entry
      assign match_now[e] = valid[e] & (entry_dw[e] == lookup_dw[p]);
    end

    assign store_match_now = match_now & {L0_ENTRIES{lookup_store[p]}};

    always_ff @(posedge clk) begin
      lookup_match[p] <= match_now & ~drain_select;
      store_match[p]  <= store_match_now & ~drain_select;
    end

    assign lookup_hit[p] = |lookup_match[p];

    always_comb begin
      lookup_data[p] = '0;
      for (int e = 0; e < L0_ENTRIES; e++) begin
        lookup_data[p] |= lookup_match[p][e] ? entry_data[e] : '0;
      end
    end
  end

  // ---- Merge targets ---------------------------------------------------

  // Lowest two free entries
  always_comb begin
    first_free  = '0;
    second_free = '0;
    for (int e = L0_ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        second_free = first_free;
        first_free  = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  assign target_low   = merge_hit[0] ? merge_match[0] : first_free;
  assign target_high  = merge_hit[1] ? merge_match[1] : merge_hit[0] ? first_free : second_free;
  assign planned_low  = {L0_ENTRIES{merge_planned}} & target_low;
  assign planned_high = {L0_ENTRIES{merge_planned & merge_second}} & target_high;
  assign write_low    = {L0_ENTRIES{merge_enable}} & target_low;
  assign write_high   = {L0_ENTRIES{merge_enable & merge_second}} & target_high;

  // The cancel reaches only the valid bits and the gate enables. The age
  // order follows the planned merge, which is harmless when it is
  // cancelled, because the entry then stays invalid.
  assign allocate     = (planned_low | planned_high) & ~valid;

  // ---- Entries ---------------------------------------------------------

  for (genvar e = 0; e < L0_ENTRIES; e++) begin : gen_entry
    logic               entry_clk;
    logic [DW_BITS-1:0] dw_field;
    logic [1:0]         way_field;
    logic [63:0]        data_field;

    always_ff @(posedge clk) begin
      if (core_reset)
        valid[e] <= 1'b0;
      else
        valid[e] <= (valid[e] & ~drain_select[e]) | write_low[e] | write_high[e];
    end

    lsu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_low[e] | write_high[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dw_field   <= planned_high[e] ? merge_dw[1] : merge_dw[0];
      way_field  <= planned_high[e] ? merge_way[1] : merge_way[0];
      data_field <= planned_high[e] ? merge_data[1] : merge_data[0];
    end

    assign entry_dw[e]   = dw_field;
    assign entry_way[e]  = way_field;
    assign entry_data[e] = data_field;

    // A new entry is younger than every valid one, and the high half of a
    // split is younger than its low half.
    for (genvar f = 0; f < L0_ENTRIES; f++) begin : gen_age
      if (e == f) begin : gen_diagonal
        assign older[e][f] = 1'b0;
      end else begin : gen_pair
        logic older_bit;

        always_ff @(posedge clk) begin
          if (allocate[e])
            older_bit <= valid[f] | (planned_high[e] & allocate[f]);
          else if (allocate[f])
            older_bit <= 1'b0;
        end

        assign older[e][f] = older_bit;
      end
    end
  end

  // ---- Drain -----------------------------------------------------------

  // Entries matched by stores in cycles 3 and 4, or in the banks of a fill
  // or evict beat, stay out of the drain
  assign store_targets = store_match[0] | store_match[1] | finish_targets;

  for (genvar e = 0; e < L0_ENTRIES; e++) begin : gen_held
    assign held[e] = store_targets[e] | (fill_bank_active & (entry_way[e] == fill_way));
  end

  // The three oldest entries, with their banks and data, are decoded from
  // registers in the first part of the cycle. Only the columns of the
  // eligible requests arrive late, and they pick one of three slots. Each
  // entry keeps its rank, the number of older valid entries, in a register
  // of its own, because counting the age matrix takes most of a cycle.
  assign remaining = 3'(count - {3'd0, drain_valid});
  assign low_new   = |(planned_low & ~valid);

  for (genvar e = 0; e < L0_ENTRIES; e++) begin : gen_rank
    logic [2:0] rank;

    always_ff @(posedge clk) begin
      if (allocate[e])
        rank <= remaining + {2'd0, planned_high[e] & low_new};
      else
        rank <= rank - {2'd0, |(drain_select & older[e])};
    end

    assign entry_column[e] = entry_dw[e][1:0];
    assign entry_bank[e]   = (WAYS*COLUMNS)'(1) << {entry_way[e], entry_column[e]};
    assign entry_row[e]    = entry_dw[e][DW_SET_LSB+SET_BITS-1:2];
    assign entry_set[e]    = entry_dw[e][DW_SET_LSB +: SET_BITS];

    for (genvar k = 0; k < 3; k++) begin : gen_slot
      assign slot[k][e] = valid[e] & (rank == 3'(k));
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_slot
    always_comb begin
      slot_column[k] = '0;
      slot_bank[k]   = '0;
      slot_row[k]    = '0;
      slot_data[k]   = '0;
      for (int e = 0; e < L0_ENTRIES; e++) begin
        slot_column[k] |= slot[k][e] ? COLUMNS'(1) << entry_column[e] : '0;
        slot_bank[k]   |= slot[k][e] ? entry_bank[e] : '0;
        slot_row[k]    |= slot[k][e] ? entry_row[e] : '0;
        slot_data[k]   |= slot[k][e] ? entry_data[e] : '0;
      end
    end

    assign slot_valid[k] = |slot[k];
    assign slot_held[k]  = |(slot[k] & held);
    assign candidate[k]  = slot_valid[k] & ~slot_held[k] & ~|(probe_columns & slot_column[k]);
  end

  assign choose[0] = candidate[0];
  assign choose[1] = candidate[1] & ~candidate[0];
  assign choose[2] = candidate[2] & ~candidate[1] & ~candidate[0];

  assign drain_select = ({L0_ENTRIES{choose[0]}} & slot[0])
                      | ({L0_ENTRIES{choose[1]}} & slot[1])
                      | ({L0_ENTRIES{choose[2]}} & slot[2]);
  assign drain_valid  = |choose;

  always_comb begin
    drain_bank = '0;
    drain_row  = '0;
    drain_data = '0;
    for (int k = 0; k < 3; k++) begin
      drain_bank |= choose[k] ? slot_bank[k] : '0;
      drain_row  |= choose[k] ? slot_row[k] : '0;
      drain_data |= choose[k] ? slot_data[k] : '0;
    end
  end

  // ---- Fill guard ------------------------------------------------------

  always_comb begin
    fill_conflict = 1'b0;
    for (int e = 0; e < L0_ENTRIES; e++) begin
      fill_conflict |= valid[e] & (entry_set[e] == fill_set) & (entry_way[e] == fill_way);
    end
  end

  // ---- Occupancy -------------------------------------------------------

  always_comb begin
    count = '0;
    for (int e = 0; e < L0_ENTRIES; e++) begin
      count += {3'd0, valid[e]};
    end
  end

  assign empty = ~|valid;

  // Free entries after this edge, counting a planned merge as made
  assign allocations = {1'b0, merge_planned & ~merge_hit[0]} + {1'b0, merge_planned & merge_second & ~merge_hit[1]};
  assign free_next   = 4'd8 - count + {3'd0, drain_valid} - {2'd0, allocations};

endmodule
