// Program epoch stores with their ordering points, stamp buffer and expiry pass.
module epoch_store #(
  parameter int BANKS = 16,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int SLOT_BITS = 6 - BANK_BITS,
  localparam int STORES = (BANKS == 16) ? 4 : 8,
  localparam int STORE_BITS = $clog2(STORES),
  localparam int STAMPS = (1 << SLOT_BITS) * BANKS / STORES,
  localparam int EPOCH_WIDTH = 8 * STAMPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stamp_valid,
  input  logic                   stamp_pending,   // program/erase head waiting, for the clock-gate enable
  input  logic [13:0]            stamp_block,
  input  logic                   stamp_erase,
  output logic                   stamp_ready,
  input  logic                   bulk_valid,
  input  logic                   bulk_pending,    // bulk head waiting, for the clock-gate enable
  input  logic [STORE_BITS-1:0]  bulk_store,
  input  logic [7:0]             bulk_word,
  input  logic                   bulk_half,
  input  logic                   bulk_write,
  input  logic [63:0]            bulk_wdata,
  output logic                   bulk_grant,
  input  logic                   sweep_valid,
  input  logic [STORE_BITS-1:0]  sweep_store,
  input  logic [7:0]             sweep_word,
  output logic                   sweep_grant,
  output logic                   return_bulk,
  output logic                   return_sweep,
  output logic [EPOCH_WIDTH-1:0] return_data,
  input  logic [7:0]             cfg_epoch,
  input  logic                   cfg_epoch_load,
  input  logic                   configured,
  output logic [7:0]             current_epoch,
  output logic                   epoch_step,
  output logic                   step_busy,
  output logic                   active
);

  localparam int BANKS_PER_STORE = BANKS / STORES;
  localparam int STAMP_BITS = $clog2(STAMPS);
  localparam int HALVES = EPOCH_WIDTH / 64;
  localparam logic [2:0] KIND_BULK_READ = 3'd0;
  localparam logic [2:0] KIND_BULK_WRITE = 3'd1;
  localparam logic [2:0] KIND_EXPIRE = 3'd2;
  localparam logic [2:0] KIND_STAMP = 3'd3;
  localparam logic [2:0] KIND_SWEEP = 3'd4;
  localparam logic [7:0] LAST_EPOCH = 8'd253;
  localparam logic [7:0] STAMP_EXPIRED = 8'd254;
  localparam logic [7:0] STAMP_ERASED = 8'd255;

  function automatic logic [STORE_BITS-1:0] store_of(input logic [BANK_BITS-1:0] bank);
    return STORE_BITS'(int'(bank) / BANKS_PER_STORE);
  endfunction

  function automatic logic [STAMP_BITS-1:0] stamp_of(input logic [5:0] position);
    int slot;
    int lane;
    slot = int'(position[5:BANK_BITS]);
    lane = int'(position[BANK_BITS-1:0]) % BANKS_PER_STORE;
    return STAMP_BITS'(slot * BANKS_PER_STORE + lane);
  endfunction

  // STAMP BUFFER
  logic        stamp_filled [2];
  logic [14:0] stamp_entry [2];                 // {erase, block}
  logic        stamp_pop;
  logic        stamp_push;
  logic [14:0] stamp_in;
  logic        kept_filled;                     // entry 1 moves up or entry 0 stays
  logic [1:0]  stamp_count_next;

  assign stamp_push = stamp_valid;
  assign stamp_in = {stamp_erase, stamp_block};
  assign kept_filled = stamp_pop ? stamp_filled[1] : stamp_filled[0];
  assign stamp_count_next = 2'(kept_filled) + 2'(stamp_pop ? 1'b0 : stamp_filled[1]) + 2'(stamp_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_filled[0] <= 1'b0;
      stamp_filled[1] <= 1'b0;
      stamp_ready <= 1'b1;
    end else begin
      stamp_filled[0] <= stamp_count_next != 2'd0;
      stamp_filled[1] <= stamp_count_next[1];
      stamp_ready <= ~stamp_count_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_pop && stamp_filled[1]) begin
      stamp_entry[0] <= stamp_entry[1];
    end else if (!kept_filled && stamp_push) begin
      stamp_entry[0] <= stamp_in;
    end
    if (stamp_push && kept_filled) begin
      stamp_entry[1] <= stamp_in;
    end
  end

  // EXPIRY PASS
  // A pass cut short by a direct epoch load drains its granted ops and then ends without a step. A core
  // reset cuts a pass short too, and the pass runs again once the core is configured.
  logic               pass_active;
  logic               pass_cancel;
  logic [7:0]         expire_epoch;             // stamps of this value become expired
  logic [7:0]         next_epoch;
  logic [STORES-1:0]  pass_pending;
  logic [STORES-1:0]  pass_busy;
  logic [STORES-1:0]  grant_expire;
  logic               pass_start;
  logic               pass_end;

  assign next_epoch = current_epoch == LAST_EPOCH ? 8'd0 : current_epoch + 8'd1;
  assign pass_start = configured & ~pass_active & ~cfg_epoch_load & cfg_epoch != current_epoch;
  assign pass_end = pass_active & ~|pass_pending & ~|pass_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_cancel <= 1'b0;
      epoch_step <= 1'b0;
    end else begin
      epoch_step <= 1'b0;
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_cancel <= 1'b0;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
      if (cfg_epoch_load) begin
        pass_cancel <= 1'b1;
      end else if (pass_end && !pass_cancel) begin
        epoch_step <= 1'b1;
      end
    end
  end

  // The current epoch keeps its value through a core reset, so that the stamps keep their ages. The first
  // transfer after a ring reset loads it.
  always_ff @(posedge clk) begin
    if (rst_n && cfg_epoch_load) begin
      current_epoch <= cfg_epoch;
    end else if (rst_n && pass_end && !pass_cancel) begin
      current_epoch <= expire_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      expire_epoch <= next_epoch;
    end
  end

  assign step_busy = pass_active;

  // ORDERING POINTS
  logic [STORES-1:0]     store_free;
  logic [STORES-1:0]     bulk_hit;
  logic [STORES-1:0]     stamp_hit;
  logic [STORES-1:0]     sweep_hit;
  logic [STORES-1:0]     grant_bulk;
  logic [STORES-1:0]     grant_stamp;
  logic [STORES-1:0]     grant_sweep;
  logic [STORE_BITS-1:0] stamp_store;

  assign stamp_store = store_of(stamp_entry[0][BANK_BITS-1:0]);

  always_comb begin
    for (int store = 0; store < STORES; store++) begin
      bulk_hit[store] = bulk_valid && bulk_store == STORE_BITS'(store);
      stamp_hit[store] = stamp_filled[0] && stamp_store == STORE_BITS'(store);
      sweep_hit[store] = sweep_valid && sweep_store == STORE_BITS'(store);
    end
  end

  assign grant_bulk = store_free & bulk_hit;
  assign grant_expire = store_free & ~bulk_hit & pass_pending;
  assign grant_stamp = store_free & ~bulk_hit & ~pass_pending & stamp_hit;
  assign bulk_grant = |grant_bulk;
  assign grant_sweep = bulk_grant ? '0 : store_free & ~bulk_hit & ~pass_pending & ~stamp_hit & sweep_hit;
  assign sweep_grant = |grant_sweep;
  assign stamp_pop = |grant_stamp;

  // STORE PIPELINES
  logic [STORES-1:0] store_active;
  logic [STORES-1:0] store_bulk;
  logic [STORES-1:0] store_sweep;
  logic [STORES-1:0][EPOCH_WIDTH-1:0] store_return;

  for (genvar store = 0; store < STORES; store++) begin : g_store
    // ISSUE REGISTER
    logic                  issue_valid;
    logic [2:0]            issue_kind;
    logic [7:0]            issue_word;
    logic [STAMP_BITS-1:0] issue_slot;
    logic                  issue_half;
    logic                  issue_erase;
    logic [7:0]            pass_word;
    logic                  grant;

    assign grant = grant_bulk[store] | grant_expire[store] | grant_stamp[store] | grant_sweep[store];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
      end else begin
        issue_valid <= grant;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_bulk[store]) begin
        issue_kind <= bulk_write ? KIND_BULK_WRITE : KIND_BULK_READ;
        issue_word <= bulk_word;
        issue_half <= bulk_half;
      end else if (grant_expire[store]) begin
        issue_kind <= KIND_EXPIRE;
        issue_word <= pass_word;
      end else if (grant_stamp[store]) begin
        issue_kind <= KIND_STAMP;
        issue_word <= stamp_entry[0][13:6];
        issue_slot <= stamp_of(stamp_entry[0][5:0]);
        issue_erase <= stamp_entry[0][14];
      end else if (grant_sweep[store]) begin
        issue_kind <= KIND_SWEEP;
        issue_word <= sweep_word;
      end
    end

    // PASS WALK
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_pending[store] <= 1'b0;
      end else if (pass_start) begin
        pass_pending[store] <= 1'b1;
      end else if (cfg_epoch_load || (grant_expire[store] && pass_word == 8'hFF)) begin
        pass_pending[store] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pass_start) begin
        pass_word <= '0;
      end else if (grant_expire[store]) begin
        pass_word <= pass_word + 8'd1;
      end
    end

    // OP REGISTER
    logic                  op_valid;
    logic                  op_second;
    logic [2:0]            op_kind;
    logic [7:0]            op_word;
    logic [STAMP_BITS-1:0] op_slot;
    logic                  op_half;
    logic                  op_erase;
    logic [63:0]           op_wdata;
    logic                  op_move;

    assign op_move = op_valid & op_second;
    assign store_free[store] = ~issue_valid & ~op_move;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid <= 1'b0;
        op_second <= 1'b0;
      end else begin
        op_valid <= issue_valid | (op_valid & ~op_second);
        op_second <= op_valid & ~op_second;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid) begin
        op_kind <= issue_kind;
        op_word <= issue_word;
        op_slot <= issue_slot;
        op_half <= issue_half;
        op_erase <= issue_erase;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid && issue_kind == KIND_BULK_WRITE) begin
        op_wdata <= bulk_wdata;
      end
    end

    // EPOCH SRAM
    logic                   read_en;
    logic [EPOCH_WIDTH-1:0] read_data;
    logic                   result_write;
    logic [7:0]             result_word;
    logic [EPOCH_WIDTH-1:0] result_value;

    assign read_en = op_valid & ~op_second;

    if (EPOCH_WIDTH == 128) begin : g_ram
      sram_256x128 u_epoch_ram (
        .clk           (clk),
        .read_en       (read_en),
        .read_address  (op_word),
        .write_en      (result_write),
        .write_address (result_word),
        .write_data    (result_value),
        .read_data     (read_data)
      );
    end else begin : g_ram
      sram_256x64 u_epoch_ram (
        .clk           (clk),
        .read_en       (read_en),
        .read_address  (op_word),
        .write_en      (result_write),
        .write_address (result_word),
        .write_data    (result_value),
        .read_data     (read_data)
      );
    end

    // DATA REGISTER
    // The op two ahead writes this word one edge after our read, so its result replaces the SRAM data.
    logic                   forward;
    logic [EPOCH_WIDTH-1:0] base_value;
    logic [EPOCH_WIDTH-1:0] word_value;
    logic                   data_valid;
    logic [2:0]             data_kind;
    logic [7:0]             data_word;
    logic [STAMP_BITS-1:0]  data_slot;
    logic                   data_erase;
    logic [EPOCH_WIDTH-1:0] data_value;

    assign forward = result_write && result_word == op_word;
    assign base_value = forward ? result_value : read_data;

    for (genvar half = 0; half < HALVES; half++) begin : g_half
      logic replace;

      assign replace = op_kind == KIND_BULK_WRITE && (HALVES == 1 || op_half == half[0]);

      assign word_value[64*half +: 64] = replace ? op_wdata : base_value[64*half +: 64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid <= 1'b0;
      end else begin
        data_valid <= op_move;
      end
    end

    always_ff @(posedge clk) begin
      if (op_move) begin
        data_kind <= op_kind;
        data_word <= op_word;
        data_slot <= op_slot;
        data_erase <= op_erase;
        data_value <= word_value;
      end
    end

    // STAMP AND EXPIRY
    logic                   is_stamp;
    logic                   is_expire;
    logic [7:0]             stamp_value;
    logic [EPOCH_WIDTH-1:0] updated_value;

    assign is_stamp = data_kind == KIND_STAMP;
    assign is_expire = data_kind == KIND_EXPIRE;
    assign stamp_value = data_erase ? STAMP_ERASED : current_epoch;

    for (genvar slot = 0; slot < STAMPS; slot++) begin : g_slot
      logic [7:0] old_stamp;
      logic       slot_hit;
      logic       expire_hit;

      assign old_stamp = data_value[8*slot +: 8];
      assign slot_hit = is_stamp && data_slot == STAMP_BITS'(slot);
      assign expire_hit = is_expire && old_stamp == expire_epoch;
      assign updated_value[8*slot +: 8] = slot_hit ? stamp_value : expire_hit ? STAMP_EXPIRED : old_stamp;
    end

    // RESULT REGISTER
    logic result_bulk;
    logic result_sweep;
    logic result_expire;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_write <= 1'b0;
        result_bulk <= 1'b0;
        result_sweep <= 1'b0;
        result_expire <= 1'b0;
      end else begin
        result_write <= data_valid & (is_stamp | is_expire | data_kind == KIND_BULK_WRITE);
        result_bulk <= data_valid & (data_kind == KIND_BULK_READ);
        result_sweep <= data_valid & (data_kind == KIND_SWEEP);
        result_expire <= data_valid & is_expire;
      end
    end

    always_ff @(posedge clk) begin
      if (data_valid) begin
        result_word <= data_word;
        result_value <= updated_value;
      end
    end

    assign pass_busy[store] = (issue_valid && issue_kind == KIND_EXPIRE) ||
                              (op_valid && op_kind == KIND_EXPIRE) ||
                              (data_valid && is_expire) ||
                              result_expire;
    assign store_active[store] = issue_valid | op_valid | data_valid | result_write | result_bulk |
                                 result_sweep;
    assign store_bulk[store] = result_bulk;
    assign store_sweep[store] = result_sweep;
    assign store_return[store] = (result_bulk | result_sweep) ? result_value : '0;

    // CHECKS
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(grant && !store_free[store]));
      end
    end
  end

  // RETURN BUS
  always_comb begin
    return_data = '0;
    for (int store = 0; store < STORES; store++) begin
      return_data = return_data | store_return[store];
    end
  end

  assign return_bulk = |store_bulk;
  assign return_sweep = |store_sweep;

  // The enable takes the waiting heads' flops in place of the decoded requests, to keep its path short.
  assign active = stamp_pending | stamp_filled[0] | bulk_pending | sweep_valid | pass_active | cfg_epoch_load |
                  (configured & cfg_epoch != current_epoch) | epoch_step | (|store_active);

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(stamp_valid && !stamp_ready));
      assert (!(bulk_grant && sweep_grant));
    end
  end

endmodule
