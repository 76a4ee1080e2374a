package rds_model_pkg;

  // GEOMETRY
  localparam int BANKS = 16;
  localparam int SLOTS = 4;
  localparam int WORDS = 256;
  localparam int BLOCKS = 16384;
  localparam int COUNT_WORDS = 4096;
  localparam int EPOCH_STORES = 4;
  localparam int EPOCH_HALVES = 2048;
  localparam int BULK_WORDS = 6144;
  localparam int EPOCH_BASE = 'h1000;
  localparam int UNMAPPED_BASE = 'h1800;
  localparam int ADDRESS_SPACE = 'h2000;

  // LIMITS AND CODES
  localparam int COUNT_MAX = 'hFFFF;
  localparam int WEIGHT_MAX = 511;
  localparam int EPOCHS = 254;
  localparam int STAMP_EXPIRED = 254;
  localparam int STAMP_ERASED = 255;
  localparam int AGE_EXPIRED = 254;
  localparam int QUEUE_CAPACITY = 240;
  localparam int SWEEP_RESERVE = 32;
  localparam int SWEEP_SCORE_MAX = 383;
  localparam int CROSSING_SCORE_BASE = 384;
  localparam int BUCKETS = 16;
  localparam int NODE_ADDRESS = 'h05;
  localparam int ID_VALUE = 'hD5;
  localparam int FLOOR_DEFAULT = 256;
  localparam int THRESHOLD_DEFAULT[4] = '{'h2000, 'h4000, 'h8000, 'hC000};

  // RING REGISTER ADDRESSES
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_EPOCH = 'h02;
  localparam int REG_FLOOR_LO = 'h03;
  localparam int REG_FLOOR_HI = 'h04;
  localparam int REG_THRESHOLD_LO = 'h08;
  localparam int REG_STATUS = 'h10;
  localparam int REG_CURRENT_EPOCH = 'h11;
  localparam int REG_QUEUE_ENTRIES = 'h12;
  localparam int REG_DROPPED = 'h13;
  localparam int REG_EVICTED = 'h14;
  localparam int REG_SWEEP_PASSES = 'h15;

  // STATUS COPY AFTER A RING RESET
  // The first kept copy needs a request sent at ring edge R2 + 1 at the earliest and its acknowledge
  // back through the two-flop synchroniser, so a data byte sampled before R2 + 5 reads 0.
  localparam int STATUS_FIRST_COPY_EDGE = 5;
  localparam int STATUS_COPY_AGE = 6;

  // ORDERING STREAMS
  // Streams 0 to 3 are the read ports, 4 the program/erase port, 5 the bulk port.
  localparam int STREAM_PE = 4;
  localparam int STREAM_BULK = 5;
  localparam int STREAM_NONE = 7;

  // OP KINDS
  localparam int OP_READ = 0;
  localparam int OP_ERASE = 1;
  localparam int OP_BULK = 2;
  localparam int OP_PROGRAM = 3;

  // A value set larger than this means the bench has built an unreadable case
  localparam int VALUE_SET_LIMIT = 4096;

  typedef int int_queue_t[$];

  // FIELDS
  function automatic int bank_of(int block);
    return block % BANKS;
  endfunction

  function automatic int slot_of(int block);
    return (block / BANKS) % SLOTS;
  endfunction

  function automatic int word_of(int block);
    return block / (BANKS * SLOTS);
  endfunction

  function automatic int epoch_store_of(int block);
    return (block / 4) % EPOCH_STORES;
  endfunction

  function automatic int epoch_slot_of(int block);
    return slot_of(block) * 4 + block % 4;
  endfunction

  function automatic int make_block(int word, int slot, int bank);
    return word * 64 + slot * 16 + bank;
  endfunction

  function automatic int count_address(int block);
    return word_of(block) * 16 + bank_of(block);
  endfunction

  function automatic int epoch_address(int block);
    return EPOCH_BASE + word_of(block) * 8 + epoch_store_of(block) * 2 + epoch_slot_of(block) / 8;
  endfunction

  // Lane of a block within the 64 data bits of its bulk word, in units of the field width
  function automatic int count_lane_of(int block);
    return slot_of(block);
  endfunction

  function automatic int epoch_lane_of(int block);
    return epoch_slot_of(block) % 8;
  endfunction

  function automatic bit is_count_address(int address);
    return address < EPOCH_BASE;
  endfunction

  function automatic bit is_epoch_address(int address);
    return address >= EPOCH_BASE && address < UNMAPPED_BASE;
  endfunction

  // Blocks held by a bulk word, in the order of their fields from bit 0
  function automatic int_queue_t address_blocks(int address);
    int_queue_t blocks;
    int word;
    int bank;
    int store;
    int half;
    int j;
    if (is_count_address(address)) begin
      bank = address % 16;
      word = (address / 16) % WORDS;
      for (int slot = 0; slot < SLOTS; slot++)
        blocks.push_back(make_block(word, slot, bank));
    end else if (is_epoch_address(address)) begin
      half = address % 2;
      store = (address / 2) % 4;
      word = ((address - EPOCH_BASE) / 8) % WORDS;
      for (int lane = 0; lane < 8; lane++) begin
        j = 8 * half + lane;
        blocks.push_back(word * 64 + (j / 4) * 16 + store * 4 + j % 4);
      end
    end
    return blocks;
  endfunction

  // SCORES
  function automatic int stamp_age(int stamp, int epoch);
    if (stamp == STAMP_ERASED)
      return -1;
    if (stamp == STAMP_EXPIRED)
      return AGE_EXPIRED;
    return (epoch - stamp + EPOCHS) % EPOCHS;
  endfunction

  function automatic int sweep_score(int count, int age);
    int score;
    score = count / 128 + 2 * age;
    return score > SWEEP_SCORE_MAX ? SWEEP_SCORE_MAX : score;
  endfunction

  function automatic int crossing_score(int level, int count);
    return CROSSING_SCORE_BASE + 32 * level + count / 2048;
  endfunction

  function automatic int bucket_of(int score);
    return score / 32;
  endfunction

  function automatic int saturate(int value);
    return value > COUNT_MAX ? COUNT_MAX : value;
  endfunction

  // SWEEP STARTS
  // Passes given by starts that reach a parked sweeper within one pass. A start during a pass is kept
  // and brings exactly one more pass.
  function automatic int sweep_passes_of(int starts);
    return starts < 2 ? starts : 2;
  endfunction

  // FORMATS
  function automatic logic [23:0] read_event(int block, int weight, bit retry);
    return {retry, weight[8:0], block[13:0]};
  endfunction

  function automatic logic [23:0] pe_event(int block, bit erase, int junk);
    return {junk[8:0], erase, block[13:0]};
  endfunction

  function automatic logic [31:0] refresh_word(int block, int score, bit retry, bit crossing);
    return {7'd0, crossing, retry, score[8:0], block[13:0]};
  endfunction

  function automatic string queue_text(int_queue_t values);
    string text;
    text = "{";
    foreach (values[i]) begin
      if (i > 8) begin
        text = {text, $sformatf(" ... %0d values", values.size())};
        break;
      end
      text = {text, $sformatf("%s%0d", i == 0 ? "" : ",", values[i])};
    end
    return {text, "}"};
  endfunction

  // RING REGISTERS
  // The ring's own copy of the configuration, with the shared staging byte of the 16-bit registers.
  class ring_registers;
    int epoch;
    int floor_value;
    int threshold[4];
    int staging;

    function new();
      reset();
    endfunction

    function void reset();
      epoch = 0;
      floor_value = FLOOR_DEFAULT;
      threshold = THRESHOLD_DEFAULT;
      staging = 0;
    endfunction

    // Returns 1 when the write starts a sweep pass
    function bit write(int address, int data);
      int k;
      case (address)
        REG_CONTROL: return data[0];
        REG_EPOCH: if (data < EPOCHS) epoch = data;
        REG_FLOOR_LO: staging = data;
        REG_FLOOR_HI: floor_value = (data % 2) * 256 + staging;
        default: begin
          if (address >= REG_THRESHOLD_LO && address < REG_THRESHOLD_LO + 8) begin
            k = (address - REG_THRESHOLD_LO) / 2;
            if (address % 2 == 0)
              staging = data;
            else
              threshold[k] = data * 256 + staging;
          end
        end
      endcase
      return 0;
    endfunction

    // Value read back, or -1 for a status register (a copy of the core's state)
    function int read(int address);
      int k;
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return 0;
        REG_EPOCH: return epoch;
        REG_FLOOR_LO: return floor_value % 256;
        REG_FLOOR_HI: return floor_value / 256;
        REG_STATUS, REG_CURRENT_EPOCH, REG_QUEUE_ENTRIES, REG_DROPPED, REG_EVICTED, REG_SWEEP_PASSES:
          return -1;
        default: begin
          if (address >= REG_THRESHOLD_LO && address < REG_THRESHOLD_LO + 8) begin
            k = (address - REG_THRESHOLD_LO) / 2;
            return address % 2 == 0 ? threshold[k] % 256 : threshold[k] / 256;
          end
          return 0;
        end
      endcase
    endfunction
  endclass

  // STORE OPS
  // Each op carries the window [lo, hi] of core cycles in which it may be ordered at its bank or
  // epoch store. Two ops of different streams are ordered only when their windows do not overlap.
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] stream;
    logic retry;
    logic [15:0] value;
    logic [15:0] alternate;     // second possible stamp of a program near an epoch step, else value
    longint lo;
    longint hi;
    int position;               // index of the event in its port's acceptance list
  } store_op_t;

  // QUEUE ENTRIES
  typedef struct packed {
    logic [13:0] block;
    logic [8:0] score;
    logic retry;
    logic crossing;
    longint order;              // walk key of a sweeper candidate, offer number of a crossing
  } entry_t;

  function automatic entry_t make_entry(int block, int score, bit retry, bit crossing, longint order);
    entry_t entry;
    entry.block = block[13:0];
    entry.score = score[8:0];
    entry.retry = retry;
    entry.crossing = crossing;
    entry.order = order;
    return entry;
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("%s block 0x%04h score %0d (bucket %0d) retry %0d",
                     entry.crossing ? "crossing" : "sweep", entry.block, entry.score,
                     entry.score / 32, entry.retry);
  endfunction

  // PRIORITY QUEUE
  // Transaction-level queue with the refresh output register, for cases where the insert order is
  // known to the bench.
  class priority_queue;
    entry_t bucket[BUCKETS][$];
    entry_t out;
    bit has_out;
    int dropped;
    int evicted;
    entry_t evicted_entries[$];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (bucket[b])
        bucket[b].delete();
      has_out = 0;
      dropped = 0;
      evicted = 0;
      evicted_entries.delete();
    endfunction

    function int entries();
      int total;
      total = 0;
      foreach (bucket[b])
        total += bucket[b].size();
      return total;
    endfunction

    function int highest();
      for (int b = BUCKETS - 1; b >= 0; b--)
        if (bucket[b].size() > 0)
          return b;
      return -1;
    endfunction

    function void refill();
      int b;
      if (has_out)
        return;
      b = highest();
      if (b < 0)
        return;
      out = bucket[b].pop_front();
      has_out = 1;
    endfunction

    function void offer_crossing(entry_t entry);
      int b;
      int victim;
      b = bucket_of(entry.score);
      if (entries() == 0 && !has_out) begin
        out = entry;
        has_out = 1;
        return;
      end
      if (entries() < QUEUE_CAPACITY) begin
        bucket[b].push_back(entry);
      end else begin
        victim = -1;
        for (int v = 0; v < b; v++)
          if (bucket[v].size() > 0) begin
            victim = v;
            break;
          end
        if (victim < 0) begin
          dropped++;
        end else begin
          evicted_entries.push_back(bucket[victim].pop_front());
          evicted++;
          bucket[b].push_back(entry);
        end
      end
      refill();
    endfunction

    // Returns 0 when the sweeper must hold the candidate
    function bit offer_sweep(entry_t entry);
      if (QUEUE_CAPACITY - entries() < SWEEP_RESERVE)
        return 0;
      bucket[bucket_of(entry.score)].push_back(entry);
      refill();
      return 1;
    endfunction

    function entry_t take();
      entry_t entry;
      entry = out;
      has_out = 0;
      refill();
      return entry;
    endfunction
  endclass

  // REFERENCE MODEL
  class rds_model;
    int window;                 // cycles within which an accepted op is ordered at its bank
    int threshold[4];           // core configuration as the bench believes it applied
    int floor_value;
    int epoch;

    // counts and stamps: possible values at the anchor, ops since
    bit count_known[BLOCKS];
    int count_anchor[BLOCKS][$];
    store_op_t count_history[BLOCKS][$];
    bit stamp_known[BLOCKS];
    int stamp_anchor[BLOCKS][$];
    store_op_t stamp_history[BLOCKS][$];
    bit dirty[int];
    longint last_touch[BLOCKS];

    // acceptance cycles per stream, for the skid bound
    // Arrays of queues are sized to a power of two: with a bounds check on a variable index the
    // simulator writes back a fresh queue in place of the element.
    longint accepted[8][$];

    // crossing rule per block since its crossing anchor
    int cross_last[BLOCKS];
    bit [3:0] cross_reported[BLOCKS];
    bit cross_strict[BLOCKS];
    int cross_base[BLOCKS];
    bit cross_plain[BLOCKS];
    bit cross_retry[BLOCKS];
    int crossings_seen;
    int crossings_expected_missing;
    bit crossing_loss_possible;    // a full queue may have dropped or evicted a crossing

    function new();
      window = 96;
      threshold = THRESHOLD_DEFAULT;
      floor_value = FLOOR_DEFAULT;
      epoch = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        count_known[b] = 0;
        stamp_known[b] = 0;
        last_touch[b] = -1000000;
        cross_last[b] = -1;
        cross_reported[b] = 0;
        cross_strict[b] = 0;
        cross_base[b] = 0;
        cross_plain[b] = 0;
        cross_retry[b] = 0;
      end
      crossings_seen = 0;
      crossings_expected_missing = 0;
      crossing_loss_possible = 0;
    endfunction

    // ORDERING
    function longint op_hi(store_op_t op);
      longint bound;
      bound = op.hi;
      if (op.kind != OP_BULK && op.stream <= STREAM_PE && op.position >= 0 &&
          accepted[op.stream].size() > op.position + 2)
        if (accepted[op.stream][op.position + 2] < bound)
          bound = accepted[op.stream][op.position + 2];
      return bound;
    endfunction

    function bit precedes(store_op_t a, int a_index, store_op_t b, int b_index);
      if (a.stream == b.stream)
        return a_index < b_index;
      return op_hi(a) < b.lo;
    endfunction

    // The cut is a point that ops may lie before or after: a bulk read's grant or a reset edge.
    function bit before_cut(store_op_t op, int cut_stream, longint cut_lo);
      if (op.stream == cut_stream)
        return op.lo < cut_lo;
      return op_hi(op) < cut_lo;
    endfunction

    function bit after_cut(store_op_t op, int cut_stream, longint cut_lo, longint cut_hi);
      if (op.stream == cut_stream)
        return op.lo >= cut_lo;
      return op.lo > cut_hi;
    endfunction

    function void touch(int block, longint cycle);
      dirty[block] = 1;
      last_touch[block] = cycle;
    endfunction

    function store_op_t make_op(int kind, int stream, int value, bit retry, longint cycle, int position);
      store_op_t op;
      op.kind = kind[1:0];
      op.stream = stream[2:0];
      op.retry = retry;
      op.value = value[15:0];
      op.alternate = value[15:0];
      op.lo = cycle + 1;
      op.hi = cycle + window;
      op.position = position;
      return op;
    endfunction

    // ACCEPTED TRANSFERS
    function void read_event(int port, int block, int weight, bit retry, longint cycle, bit prompt = 0);
      store_op_t op;
      op = make_op(OP_READ, port, weight, retry, cycle, accepted[port].size());
      if (prompt)
        op.hi = cycle + 1;
      accepted[port].push_back(cycle);
      count_history[block].push_back(op);
      if (retry)
        cross_retry[block] = 1;
      else
        cross_plain[block] = 1;
      touch(block, cycle);
    endfunction

    // A program's stamp is the current epoch at its grant, or the alternate near a step
    function void pe_event(int block, bit erase, longint cycle, int stamp, int alternate = -1);
      store_op_t op;
      int position;
      position = accepted[STREAM_PE].size();
      accepted[STREAM_PE].push_back(cycle);
      if (erase) begin
        op = make_op(OP_ERASE, STREAM_PE, 0, 0, cycle, position);
        count_history[block].push_back(op);
        op = make_op(OP_ERASE, STREAM_PE, STAMP_ERASED, 0, cycle, -1);
        stamp_history[block].push_back(op);
        cross_strict[block] = 0;
      end else begin
        op = make_op(OP_PROGRAM, STREAM_PE, stamp, 0, cycle, -1);
        if (alternate >= 0)
          op.alternate = alternate[15:0];
        stamp_history[block].push_back(op);
      end
      touch(block, cycle);
    endfunction

    function void bulk_write(int address, logic [63:0] data, longint cycle);
      int_queue_t blocks;
      store_op_t op;
      blocks = address_blocks(address);
      foreach (blocks[i]) begin
        if (is_count_address(address)) begin
          op = make_op(OP_BULK, STREAM_BULK, int'(data[16*i +: 16]), 0, cycle, -1);
          count_history[blocks[i]].push_back(op);
          cross_strict[blocks[i]] = 0;
        end else begin
          op = make_op(OP_BULK, STREAM_BULK, int'(data[8*i +: 8]), 0, cycle, -1);
          stamp_history[blocks[i]].push_back(op);
        end
        touch(blocks[i], cycle);
      end
    endfunction

    // VALUE SETS
    function void add_value(ref bit seen[int], input int value);
      seen[value] = 1;
      if (seen.size() > VALUE_SET_LIMIT)
        $fatal(1, "reference model: value set over %0d entries", VALUE_SET_LIMIT);
    endfunction

    function int_queue_t set_values(ref bit seen[int]);
      int_queue_t values;
      foreach (seen[v])
        values.push_back(v);
      return values;
    endfunction

    // Possible counts of a block before the cut, or after every op without one. The last reset
    // (erase or bulk write) before the cut is chosen, and each port adds a contiguous run of its
    // reads that lie after that reset and before the cut.
    function int_queue_t count_values(int block, bit has_cut = 0, int cut_stream = STREAM_NONE,
                                      longint cut_lo = 0, longint cut_hi = 0);
      store_op_t history[$];
      int resets[$];
      bit result[int];
      bit sums[int];
      bit next_sums[int];
      bit port_sums[int];
      int reads[$];
      int prefix[$];
      int base[$];
      bit valid;
      int first_after;
      int last_before;
      int low_start;
      int high_start;
      int low_end;
      int high_end;
      int total;
      store_op_t reset_op;
      int reset_index;

      history = count_history[block];
      foreach (history[i])
        if (history[i].kind != OP_READ)
          resets.push_back(i);

      for (int choice = -1; choice < resets.size(); choice++) begin
        valid = 1;
        if (choice < 0) begin
          if (!count_known[block])
            valid = 0;
          foreach (resets[r])
            if (!has_cut || before_cut(history[resets[r]], cut_stream, cut_lo))
              valid = 0;
        end else begin
          reset_index = resets[choice];
          reset_op = history[reset_index];
          if (has_cut && after_cut(reset_op, cut_stream, cut_lo, cut_hi))
            valid = 0;
          foreach (resets[r])
            if (r != choice && precedes(reset_op, reset_index, history[resets[r]], resets[r]) &&
                (!has_cut || before_cut(history[resets[r]], cut_stream, cut_lo)))
              valid = 0;
        end
        if (!valid)
          continue;

        base.delete();
        if (choice < 0)
          base = count_anchor[block];
        else
          base.push_back(reset_op.kind == OP_ERASE ? 0 : int'(reset_op.value));

        sums.delete();
        sums[0] = 1;
        for (int port = 0; port < 4; port++) begin
          reads.delete();
          foreach (history[i])
            if (history[i].kind == OP_READ && history[i].stream == port)
              reads.push_back(i);
          if (reads.size() == 0)
            continue;
          prefix.delete();
          prefix.push_back(0);
          foreach (reads[i])
            prefix.push_back(prefix[i] + int'(history[reads[i]].value));

          // run start: after the chosen reset
          low_start = 0;
          high_start = reads.size();
          if (choice >= 0) begin
            last_before = -1;
            first_after = reads.size();
            foreach (reads[i]) begin
              if (op_hi(history[reads[i]]) < reset_op.lo)
                last_before = i;
              if (history[reads[i]].lo > op_hi(reset_op) && first_after == reads.size())
                first_after = i;
            end
            low_start = last_before + 1;
            high_start = first_after;
          end else begin
            high_start = 0;
          end

          // run end: before the cut
          low_end = reads.size();
          high_end = reads.size();
          if (has_cut) begin
            last_before = -1;
            first_after = reads.size();
            foreach (reads[i]) begin
              if (before_cut(history[reads[i]], cut_stream, cut_lo))
                last_before = i;
              if (after_cut(history[reads[i]], cut_stream, cut_lo, cut_hi) && first_after == reads.size())
                first_after = i;
            end
            low_end = last_before + 1;
            high_end = first_after;
          end

          port_sums.delete();
          for (int s = low_start; s <= high_start; s++)
            for (int e = low_end; e <= high_end; e++)
              add_value(port_sums, e > s ? prefix[e] - prefix[s] : 0);
          next_sums.delete();
          foreach (sums[a])
            foreach (port_sums[b]) begin
              total = a + b;
              add_value(next_sums, total > COUNT_MAX ? COUNT_MAX : total);
            end
          sums = next_sums;
        end

        foreach (base[i])
          foreach (sums[s])
            add_value(result, saturate(base[i] + s));
      end
      return set_values(result);
    endfunction

    // Possible stamps of a block: the last writer before the cut
    function int_queue_t stamp_values(int block, bit has_cut = 0, int cut_stream = STREAM_NONE,
                                      longint cut_lo = 0, longint cut_hi = 0);
      store_op_t history[$];
      bit result[int];
      bit valid;
      history = stamp_history[block];
      valid = stamp_known[block];
      foreach (history[i])
        if (!has_cut || before_cut(history[i], cut_stream, cut_lo))
          valid = 0;
      if (valid)
        foreach (stamp_anchor[block][i])
          add_value(result, stamp_anchor[block][i]);
      foreach (history[i]) begin
        valid = 1;
        if (has_cut && after_cut(history[i], cut_stream, cut_lo, cut_hi))
          valid = 0;
        foreach (history[j])
          if (j != i && precedes(history[i], i, history[j], j) &&
              (!has_cut || before_cut(history[j], cut_stream, cut_lo)))
            valid = 0;
        if (valid) begin
          add_value(result, history[i].value);
          add_value(result, history[i].alternate);
        end
      end
      return set_values(result);
    endfunction

    function bit contains(int_queue_t values, int value);
      foreach (values[i])
        if (values[i] == value)
          return 1;
      return 0;
    endfunction

    // Expected data of a bulk read, as a set for each field
    function string check_bulk_read(int address, logic [63:0] data, longint accept_cycle, longint response_cycle);
      int_queue_t blocks;
      int_queue_t values;
      int field;
      string message;
      message = "";
      if (!is_count_address(address) && !is_epoch_address(address)) begin
        if (data != 0)
          message = $sformatf("unmapped address 0x%04h read 0x%016h, expected 0", address, data);
        return message;
      end
      blocks = address_blocks(address);
      foreach (blocks[i]) begin
        if (is_count_address(address)) begin
          values = count_values(blocks[i], 1, STREAM_BULK, accept_cycle + 1, response_cycle - 1);
          field = int'(data[16*i +: 16]);
        end else begin
          values = stamp_values(blocks[i], 1, STREAM_BULK, accept_cycle + 1, response_cycle - 1);
          field = int'(data[8*i +: 8]);
        end
        if (!((is_count_address(address) ? count_known[blocks[i]] : stamp_known[blocks[i]]) ||
              values.size() > 0))
          continue;
        if (!contains(values, field)) begin
          message = $sformatf("%s read 0x%04h block 0x%04h: %s %0d, expected one of %s",
                              message, address, blocks[i],
                              is_count_address(address) ? "count" : "stamp", field, queue_text(values));
        end
      end
      return message;
    endfunction

    // SETTLING
    // Called after a quiet period with the observed value: the history collapses into the anchor.
    function string settle_count(int block, int value);
      int_queue_t values;
      string message;
      message = "";
      values = count_values(block);
      if ((count_known[block] || values.size() > 0) && !contains(values, value))
        message = $sformatf("block 0x%04h count %0d, expected one of %s", block, value, queue_text(values));
      message = {message, crossing_final(block, value)};
      count_anchor[block].delete();
      count_anchor[block].push_back(value);
      count_history[block].delete();
      count_known[block] = 1;
      crossing_anchor(block, value);
      return message;
    endfunction

    function string settle_stamp(int block, int value);
      int_queue_t values;
      string message;
      message = "";
      values = stamp_values(block);
      if ((stamp_known[block] || values.size() > 0) && !contains(values, value))
        message = $sformatf("block 0x%04h stamp %0d, expected one of %s", block, value, queue_text(values));
      stamp_anchor[block].delete();
      stamp_anchor[block].push_back(value);
      stamp_history[block].delete();
      stamp_known[block] = 1;
      return message;
    endfunction

    // Initial contents written with nothing else in flight
    function void preset_count(int block, int value);
      count_anchor[block].delete();
      count_anchor[block].push_back(value);
      count_history[block].delete();
      count_known[block] = 1;
      crossing_anchor(block, value);
    endfunction

    function void preset_stamp(int block, int value);
      stamp_anchor[block].delete();
      stamp_anchor[block].push_back(value);
      stamp_history[block].delete();
      stamp_known[block] = 1;
    endfunction

    function bit count_single(int block, output int value);
      int_queue_t values;
      values = count_values(block);
      value = values.size() > 0 ? values[0] : 0;
      return count_known[block] && values.size() == 1;
    endfunction

    function bit stamp_single(int block, output int value);
      int_queue_t values;
      values = stamp_values(block);
      value = values.size() > 0 ? values[0] : 0;
      return stamp_known[block] && values.size() == 1;
    endfunction

    // A core reset at the edge where the synchronised reset asserts: ops whose grant may come
    // within the last 6 cycles before it are kept or lost whole, later ones are lost. The core keeps
    // its epoch, and steps from it to the configured one after the reset.
    function void core_reset(longint reset_edge);
      int_queue_t values;
      foreach (dirty[block]) begin
        values = count_values(block, 1, STREAM_NONE, reset_edge - 6, reset_edge);
        count_anchor[block] = values;
        count_history[block].delete();
        values = stamp_values(block, 1, STREAM_NONE, reset_edge - 6, reset_edge);
        stamp_anchor[block] = values;
        stamp_history[block].delete();
      end
      for (int b = 0; b < BLOCKS; b++) begin
        cross_strict[b] = 0;
        cross_last[b] = -1;
        cross_reported[b] = 0;
        cross_plain[b] = 0;
        cross_retry[b] = 0;
      end
      foreach (accepted[s])
        accepted[s].delete();
    endfunction

    // Expiry pass of the step to next_epoch, applied to settled stamps
    function void epoch_step(int next_epoch);
      for (int b = 0; b < BLOCKS; b++)
        foreach (stamp_anchor[b][i])
          if (stamp_anchor[b][i] == next_epoch)
            stamp_anchor[b][i] = STAMP_EXPIRED;
      epoch = next_epoch;
    endfunction

    // Steps to the configured epoch, each after its expiry pass
    function void epoch_advance(int target);
      while (epoch != target)
        epoch_step((epoch + 1) % EPOCHS);
    endfunction

    function bit history_empty();
      foreach (dirty[block])
        if (count_history[block].size() > 0 || stamp_history[block].size() > 0)
          return 0;
      return 1;
    endfunction

    // CROSSINGS
    // Strict checking holds for a block whose count was exact at its anchor and that has seen no
    // erase, bulk write, reset or threshold change since.
    function void crossing_anchor(int block, int value);
      cross_last[block] = -1;
      cross_reported[block] = 0;
      cross_strict[block] = 1;
      cross_base[block] = value;
      cross_plain[block] = 0;
      cross_retry[block] = 0;
    endfunction

    function void crossing_loosen_all();
      for (int b = 0; b < BLOCKS; b++)
        cross_strict[b] = 0;
    endfunction

    // Highest count the block may have held since its anchor: a crossing can belong to an op that
    // a later erase or bulk write has since overwritten.
    function int count_ceiling(int block);
      int base;
      int reads;
      if (!count_known[block])
        return COUNT_MAX;
      base = 0;
      foreach (count_anchor[block][i])
        if (count_anchor[block][i] > base)
          base = count_anchor[block][i];
      reads = 0;
      foreach (count_history[block][i]) begin
        if (count_history[block][i].kind == OP_READ)
          reads += int'(count_history[block][i].value);
        else if (count_history[block][i].kind == OP_BULK && int'(count_history[block][i].value) > base)
          base = int'(count_history[block][i].value);
      end
      return saturate(base + reads);
    endfunction

    function string crossing_seen(int block, int score, bit retry);
      int level;
      int low;
      int high;
      int ceiling;
      string message;
      message = "";
      crossings_seen++;
      level = score / 32 - 12;
      if (score < CROSSING_SCORE_BASE)
        return $sformatf("crossing block 0x%04h has score %0d below %0d", block, score, CROSSING_SCORE_BASE);
      if (threshold[level] == 0)
        return $sformatf("crossing block 0x%04h at disabled threshold %0d", block, level);
      if (!cross_plain[block] && !cross_retry[block])
        return $sformatf("crossing block 0x%04h with no read since its anchor", block);
      if (retry && !cross_retry[block])
        message = $sformatf("%s crossing block 0x%04h has retry 1 with no retry read;", message, block);
      if (!retry && !cross_plain[block])
        message = $sformatf("%s crossing block 0x%04h has retry 0 with only retry reads;", message, block);

      // new count: its top five bits are in the score, within [T[k], ceiling] and below T[k+1]
      low = (score % 32) * 2048;
      high = low + 2047;
      if (low < threshold[level])
        low = threshold[level];
      ceiling = count_ceiling(block);
      if (high > ceiling)
        high = ceiling;
      if (level < 3 && threshold[level + 1] > threshold[level] && high >= threshold[level + 1])
        high = threshold[level + 1] - 1;
      if (low > high)
        message = $sformatf("%s crossing block 0x%04h score %0d (k %0d, count[15:11] %0d) impossible with thresholds 0x%04h..0x%04h and count at most %0d;",
                            message, block, score, level, score % 32, threshold[level],
                            level < 3 ? threshold[level + 1] : 'hFFFF, ceiling);
      if (cross_strict[block]) begin
        if (level <= cross_last[block])
          message = $sformatf("%s crossing block 0x%04h at threshold %0d after threshold %0d since its anchor;",
                              message, block, level, cross_last[block]);
        if (cross_base[block] >= threshold[level])
          message = $sformatf("%s crossing block 0x%04h at threshold %0d (0x%04h) from a count of %0d;",
                              message, block, level, threshold[level], cross_base[block]);
      end
      if (level > cross_last[block])
        cross_last[block] = level;
      cross_reported[block][level] = 1;
      return message;
    endfunction

    // At a settle: the highest threshold at or below the count is reported exactly once when the
    // count rose past it from below, and nothing above the count is reported.

    function string crossing_final(int block, int value);
      int top;
      string message;
      message = "";
      if (!cross_strict[block])
        return message;
      top = -1;
      for (int k = 0; k < 4; k++)
        if (threshold[k] != 0 && threshold[k] <= value)
          top = k;
      for (int k = 0; k < 4; k++)
        if (cross_reported[block][k] && (threshold[k] > value || threshold[k] <= cross_base[block]))
          message = $sformatf("%s block 0x%04h reported threshold %0d (0x%04h) but went from %0d to %0d;",
                              message, block, k, threshold[k], cross_base[block], value);
      if (top >= 0 && cross_base[block] < threshold[top] && !cross_reported[block][top] &&
          !crossing_loss_possible) begin
        message = $sformatf("%s block 0x%04h rose from %0d to %0d past threshold %0d (0x%04h) with no crossing;",
                            message, block, cross_base[block], value, top, threshold[top]);
        crossings_expected_missing++;
      end
      return message;
    endfunction

    // SWEEPER
    // Candidates of one pass in walk order, from settled state. A block that may or may not qualify
    // is optional.
    function void sweep_predict(ref entry_t required[$], ref entry_t optional[$], input int pass_epoch,
                                input int pass_floor);
      int_queue_t counts;
      int_queue_t stamps;
      int score;
      int qualifying;
      int total;
      int block;
      longint order;
      required.delete();
      optional.delete();
      for (int word = 0; word < WORDS; word++)
        for (int bank = 0; bank < BANKS; bank++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            block = make_block(word, slot, bank);
            order = word * BANKS + bank;
            if (stamp_known[block] && stamp_history[block].size() == 0 && stamp_anchor[block].size() == 1 &&
                stamp_anchor[block][0] == STAMP_ERASED)
              continue;
            counts = count_values(block);
            stamps = stamp_values(block);
            qualifying = 0;
            total = 0;
            score = 0;
            foreach (counts[c])
              foreach (stamps[s]) begin
                total++;
                if (stamps[s] != STAMP_ERASED &&
                    sweep_score(counts[c], stamp_age(stamps[s], pass_epoch)) >= pass_floor) begin
                  qualifying++;
                  score = sweep_score(counts[c], stamp_age(stamps[s], pass_epoch));
                end
              end
            if (qualifying == 0)
              continue;
            if (qualifying == total && counts.size() == 1 && stamps.size() == 1)
              required.push_back(make_entry(block, score, 0, 0, order));
            else
              optional.push_back(make_entry(block, score, 0, 0, order));
          end
    endfunction
  endclass

endpackage
