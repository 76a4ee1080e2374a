`timescale 1ns/1ps

package rds_tests_pkg;
  import rds_model_pkg::*;
  import rds_bench_pkg::*;

  class rds_tests extends rds_bench;
    function new(virtual rds_pins pins);
      super.new(pins);
    endfunction

    // COMMON STEPS
    task automatic start_run(string where);
      init_stores(where);
      wait_west_ready(where);
      refresh_mode = 1;
      rsp_mode = 1;
    endtask

    function automatic int pick(int_queue_t values);
      return values[$urandom % values.size()];
    endfunction

    // Random events over the given blocks, spread over duration cycles
    task automatic random_traffic(int duration, int_queue_t blocks, int read_percent, int pe_percent,
                                  int bulk_percent, bit erases, bit bulk_writes);
      longint base;
      int block;
      logic [63:0] data;
      base = vif.cycle + 4;
      for (int t = 0; t < duration; t++) begin
        for (int p = 0; p < 4; p++)
          if ($urandom % 100 < read_percent)
            void'(send_read(p, pick(blocks), $urandom % 512, $urandom % 8 == 0, base + t));
        if ($urandom % 100 < pe_percent)
          void'(send_pe(pick(blocks), erases && $urandom % 3 == 0, base + t));
        if ($urandom % 100 < bulk_percent) begin
          block = pick(blocks);
          data = {$urandom, $urandom};
          if (bulk_writes && $urandom % 2 == 0)
            void'(send_bulk_write($urandom % 2 ? count_address(block) : epoch_address(block), data, base + t));
          else
            void'(send_bulk_read($urandom % 2 ? count_address(block) : epoch_address(block), base + t));
        end
      end
    endtask

    function automatic int_queue_t random_blocks(int count);
      int_queue_t blocks;
      for (int i = 0; i < count; i++)
        blocks.push_back($urandom % BLOCKS);
      return blocks;
    endfunction

    // WORKLOAD
    // Four ports stream to distinct banks while programs, a sweep pass and the refresh port run,
    // then everything stops for the idle window.
    task automatic test_workload();
      int_queue_t probes;
      longint start_cycle;
      longint end_cycle;
      longint accepts;
      real start_ns;
      real end_ns;
      int bank;
      int word;
      int slot;
      int stream_words;
      watchdog_ns = 120000.0;

      // sweep targets in words 240 to 255, untouched by the streams
      for (int i = 0; i < 64; i++)
        stamp_fill[make_block(240 + i / 4, i % 4, (i * 5) % 16)] = i % 2 ? STAMP_EXPIRED : 100;
      start_run("workload");

      // crossing latency with no contention
      for (int p = 0; p < 4; p++)
        latency_probe(p, make_block(230 + p, p, (p * 7 + 3) % 16), p == 2, "workload latency");

      // full load
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      stream_words = 200;
      for (int i = 0; i < 2800; i++)
        for (int p = 0; p < 4; p++) begin
          bank = p + 4 * (i % 4);
          word = (i / 4) % stream_words;
          slot = (i / (4 * stream_words)) % 4;
          void'(send_read(p, make_block(word, slot, bank), $urandom % 512, $urandom % 4 == 0, vif.cycle + 3));
        end
      for (int i = 0; i < 700; i++)
        void'(send_pe(make_block(210 + i % 20, (i / 20) % 4, i % 16), 0, vif.cycle + 3 + 4 * i));
      cycles(200);
      start_cycle = vif.cycle;
      accepts = read_accepts();
      start_ns = $realtime;
      cycles(2400);
      end_cycle = vif.cycle;
      end_ns = $realtime;
      accepts = read_accepts() - accepts;
      $display("FIGURE events_per_cycle %0.3f", real'(accepts) / real'(end_cycle - start_cycle));
      $display("FIGURE full_load_start_ns %0.1f", start_ns);
      $display("FIGURE full_load_end_ns %0.1f", end_ns);
      check(real'(accepts) / real'(end_cycle - start_cycle) >= 4.0,
            $sformatf("workload: %0d events in %0d cycles", accepts, end_cycle - start_cycle));
      wait_idle("workload streams");
      wait_sweep_passes(1, 2, "workload sweep");
      settle("workload settle");
      sweep_verify("workload sweep");

      // idle: ports quiet, sweeper parked, no ring traffic
      cycles(200);
      start_ns = $realtime;
      cycles(2000);
      end_ns = $realtime;
      $display("FIGURE idle_start_ns %0.1f", start_ns);
      $display("FIGURE idle_end_ns %0.1f", end_ns);

      // every event to bank 0, distinct words
      for (int i = 0; i < 700; i++)
        for (int p = 0; p < 4; p++)
          void'(send_read(p, make_block((4 * i + p) % 256, (i / 64) % 4, 0), 1 + $urandom % 20, 0, vif.cycle + 3));
      cycles(200);
      start_cycle = vif.cycle;
      accepts = read_accepts();
      cycles(1000);
      end_cycle = vif.cycle;
      accepts = read_accepts() - accepts;
      $display("FIGURE worst_events_per_cycle %0.3f", real'(accepts) / real'(end_cycle - start_cycle));
      check(real'(accepts) / real'(end_cycle - start_cycle) >= 0.5,
            $sformatf("workload one bank: %0d events in %0d cycles", accepts, end_cycle - start_cycle));
      settle("workload one bank");
      $display("FIGURE crossing_latency_cycles %0d", latency_worst);
    endtask

    // ROUND ROBIN
    // Four ports streaming to one bank share its grants in turn, on every bank
    task automatic round_robin_check(string where);
      longint previous [4];
      longint start_cycle;
      int taken;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int i = 0; i < 60; i++)
          for (int p = 0; p < 4; p++)
            void'(send_read(p, make_block((4 * i + p) % 256, (bank + p) % 4, bank), 1, 0, vif.cycle + 3));
        cycles(30);
        for (int p = 0; p < 4; p++)
          previous[p] = port_accepts[p];
        start_cycle = vif.cycle;
        cycles(160);
        for (int p = 0; p < 4; p++) begin
          taken = int'(port_accepts[p] - previous[p]);
          check(taken >= 18 && taken <= 22,
                $sformatf("%s: port %0d took %0d of the events to bank %0d in %0d cycles, expected 20", where, p,
                          taken, bank, vif.cycle - start_cycle));
        end
        wait_idle(where);
      end
      settle(where);
    endtask

    // GRANT SPACING
    // Two events on one block, or on one word in other slots, at every spacing from 0 to 6 cycles
    int spacing_case = 0;

    task automatic spacing_pair(int port_a, int port_b, int spacing, bit same_block, string where);
      int values [int];
      int block_a;
      int block_b;
      int weight_a;
      int weight_b;
      int bank;
      int word;
      longint base;
      bank = (spacing_case * 5 + spacing) % 16;
      word = 1 + spacing_case % 200;
      block_a = make_block(word, spacing_case % 4, bank);
      block_b = same_block ? block_a : make_block(word, (spacing_case + 1 + spacing_case / 4 % 3) % 4, bank);
      weight_a = 1 + $urandom % 511;
      weight_b = 1 + $urandom % 511;
      spacing_case++;
      // start just below threshold 0 so that one or both events cross 0 or 1
      values[block_a] = model.threshold[0] - 1 - $urandom % weight_a;
      if (!same_block)
        values[block_b] = model.threshold[1] - 1 - $urandom % weight_b;
      preset_counts(values, where);
      base = vif.cycle + 4;
      void'(send_read(port_a, block_a, weight_a, $urandom % 2, base));
      void'(send_read(port_b, block_b, weight_b, $urandom % 2, base + spacing));
      cycles(12 + spacing);
    endtask

    task automatic merge_group(int_queue_t ports, int_queue_t offsets, int start, int weight, string where);
      int values [int];
      int block;
      longint base;
      block = make_block(210 + spacing_case % 40, spacing_case % 4, (spacing_case * 3) % 16);
      spacing_case++;
      values[block] = start;
      preset_counts(values, where);
      base = vif.cycle + 4;
      foreach (ports[i])
        void'(send_read(ports[i], block, weight, i == 1, base + offsets[i]));
      cycles(20);
    endtask

    task automatic test_spacing();
      int pairs [6][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{0, 0}, '{1, 3}};
      int values [int];
      int block;
      longint base;
      watchdog_ns = 80000.0;
      start_run("spacing");
      set_thresholds('h1000, 'h1200, 'h8000, 'h8400);

      for (int spacing = 0; spacing <= 6; spacing++)
        for (int pair = 0; pair < 6; pair++) begin
          spacing_pair(pairs[pair][0], pairs[pair][1], spacing, 1, "spacing one block");
          spacing_pair(pairs[pair][0], pairs[pair][1], spacing, 0, "spacing one word");
        end
      settle("spacing pairs");

      // three merged full-weight reads: saturation, the exact limit, and across thresholds 2 and 3
      merge_group('{0, 1, 2}, '{0, 0, 0}, COUNT_MAX - 1000, WEIGHT_MAX, "merge saturation");
      merge_group('{0, 1, 2}, '{0, 1, 2}, COUNT_MAX - 1000, WEIGHT_MAX, "merge saturation");
      merge_group('{0, 1, 2}, '{0, 1, 2}, COUNT_MAX - 1533, WEIGHT_MAX, "merge limit");
      merge_group('{2, 0, 1}, '{0, 1, 1}, COUNT_MAX - 1532, WEIGHT_MAX, "merge limit");
      merge_group('{0, 1, 2}, '{0, 1, 2}, 'h8000 - 1, WEIGHT_MAX, "merge thresholds");
      merge_group('{3, 2, 1}, '{0, 0, 1}, 'h8000 - 1, WEIGHT_MAX, "merge thresholds");
      merge_group('{0, 1, 2}, '{0, 2, 2}, 'h8400 - 1533, WEIGHT_MAX, "merge threshold 3");
      merge_group('{0, 1, 2, 3}, '{0, 0, 0, 0}, 'h8000 - 600, WEIGHT_MAX, "four on one block");
      merge_group('{0, 0, 0, 0}, '{0, 1, 2, 3}, 'h8000 - 600, WEIGHT_MAX, "one port four times");
      merge_group('{1, 1, 2}, '{0, 1, 1}, 'h1000 - 2, WEIGHT_MAX, "same port merges");
      settle("merges");

      // erase against a read of another port, at every offset
      for (int offset = -6; offset <= 6; offset++) begin
        block = make_block(100 + offset + 6, 2, (offset + 6) % 16);
        values.delete();
        values[block] = 'h0800;
        preset_counts(values, "erase offsets");
        base = vif.cycle + 10;
        void'(send_pe(block, 1, base));
        void'(send_read(offset % 4 < 0 ? -(offset % 4) : offset % 4, block, 77, 0, base + offset));
        cycles(20);
      end
      settle("erase offsets");

      // one port streams to one bank, distinct words: one op every two cycles
      for (int i = 0; i < 8; i++)
        void'(send_read(1, make_block(150 + i, 0, 9), 5, 0, vif.cycle + 3));
      settle("one bank stream");

      round_robin_check("round robin");

      for (int p = 0; p < 4; p++)
        latency_probe(p, make_block(20 + p, 3, (4 * p + 1) % 16), p % 2, "spacing latency");
      $display("FIGURE crossing_latency_cycles %0d", latency_worst);
    endtask

    // BULK PORT
    task automatic bulk_offset_case(int offset, int kind, string where);
      int values [int];
      int stamps [int];
      int block;
      int bank;
      int word;
      longint base;
      logic [63:0] data;
      bank = (offset + 10 + 3 * kind) % 16;
      word = 20 + (offset + 10) + 24 * kind;
      block = make_block(word, (offset + kind) & 3, bank);
      data = {16'($urandom % 'h0e00), 16'($urandom % 'h0e00), 16'($urandom % 'h0e00), 16'($urandom % 'h0e00)};
      base = vif.cycle + 12;
      case (kind)
        0: begin
          void'(send_bulk_write(count_address(block), data, base));
          void'(send_read((offset + 12) % 4, block, 1 + $urandom % 511, 0, base + offset));
        end
        1: begin
          void'(send_bulk_write(count_address(block), data, base));
          void'(send_read(0, block, 1 + $urandom % 300, 0, base + offset));
          void'(send_read(1, block, 1 + $urandom % 300, 1, base + offset + 1));
          void'(send_read(2, block, 1 + $urandom % 300, 0, base + offset + 2));
        end
        2: begin
          void'(send_bulk_read(count_address(block), base));
          void'(send_read((offset + 12) % 4, block, 1 + $urandom % 511, 0, base + offset));
        end
        3: begin
          void'(send_bulk_write(count_address(block), data, base));
          void'(send_pe(block, 1, base + offset));
        end
        4: begin
          data = {$urandom, $urandom};
          void'(send_bulk_write(epoch_address(block), data, base));
          void'(send_pe(block, 0, base + offset));
        end
        5: begin
          void'(send_bulk_read(epoch_address(block), base));
          void'(send_pe(block, 0, base + offset));
        end
        default: begin
          void'(send_bulk_read(count_address(block), base));
          void'(send_bulk_write(count_address(block), data, base + 1));
          void'(send_read(3, block, 1 + $urandom % 511, 0, base + offset));
          void'(send_bulk_read(count_address(block), base + 2));
        end
      endcase
      cycles(24 + (offset > 0 ? offset : 0));
    endtask

    task automatic test_bulk();
      int_queue_t addresses;
      int value;
      watchdog_ns = 100000.0;
      for (int b = 0; b < BLOCKS; b++) begin
        count_fill[b] = (b * 37 + 11) % 'h0f00;
        stamp_fill[b] = (b * 13 + 5) % 256;
      end
      start_run("bulk");

      // address map: every word as written, the unmapped range reads 0 and ignores writes
      for (int a = UNMAPPED_BASE; a < ADDRESS_SPACE; a += 97)
        void'(send_bulk_write(a, {$urandom, $urandom}));
      void'(send_bulk_write(UNMAPPED_BASE, '1));
      void'(send_bulk_write(ADDRESS_SPACE - 1, '1));
      for (int a = UNMAPPED_BASE; a < ADDRESS_SPACE; a += 61)
        void'(send_bulk_read(a));
      void'(send_bulk_read(ADDRESS_SPACE - 1));
      settle("bulk address map", 1);

      // halves of one epoch word, written on consecutive cycles
      void'(send_bulk_write(EPOCH_BASE + 8 * 77 + 2 * 3, 64'h0102030405060708));
      void'(send_bulk_write(EPOCH_BASE + 8 * 77 + 2 * 3 + 1, 64'hf1f2f3f4f5f6f7f8));
      void'(send_bulk_read(EPOCH_BASE + 8 * 77 + 2 * 3));
      void'(send_bulk_write(EPOCH_BASE + 8 * 77 + 2 * 3, 64'h1112131415161718));
      void'(send_bulk_read(EPOCH_BASE + 8 * 77 + 2 * 3 + 1));
      void'(send_bulk_read(EPOCH_BASE + 8 * 77 + 2 * 3));
      void'(send_bulk_write(count_address(5), 64'h0001000200030004));
      void'(send_bulk_read(count_address(5)));
      void'(send_bulk_write(count_address(5), 64'h0005000600070008));
      void'(send_bulk_read(count_address(5)));
      settle("bulk back to back");

      // events, erases and stamps in flight around a bulk access, at every offset
      for (int kind = 0; kind < 7; kind++)
        for (int offset = -10; offset <= 10; offset++)
          bulk_offset_case(offset, kind, "bulk offsets");
      settle("bulk offsets");

      // responses held for a while, then under random back-pressure, always in request order
      rsp_mode = 0;
      for (int i = 0; i < 40; i++)
        void'(send_bulk_read((i * 389) % BULK_WORDS));
      cycles(300);
      rsp_mode = 1;
      wait_idle("bulk responses held");
      rsp_mode = 2;
      for (int i = 0; i < 400; i++)
        void'(send_bulk_read($urandom % BULK_WORDS));
      random_traffic(300, random_blocks(64), 40, 10, 0, 0, 0);
      wait_idle("bulk back-pressure");
      rsp_mode = 1;
      settle("bulk back-pressure");
    endtask

    // CHECKPOINT, RESTORE AND SWEEP STALL
    task automatic checkpoint_read(output logic [63:0] image [BULK_WORDS], input string where,
                                   output longint duration);
      int ids [BULK_WORDS];
      longint first;
      for (int a = 0; a < BULK_WORDS; a++)
        ids[a] = send_bulk_read(a);
      wait_accepted(ids[0], where);
      first = accept_cycle[ids[0]];
      wait_idle(where);
      duration = dma_response_cycle[ids[BULK_WORDS - 1]] - first;
      for (int a = 0; a < BULK_WORDS; a++) begin
        image[a] = dma_response[ids[a]];
        dma_response.delete(ids[a]);
      end
    endtask

    task automatic test_checkpoint();
      logic [63:0] image [BULK_WORDS];
      longint duration;
      int values [int];
      int_queue_t blocks;
      int value;
      int passes;
      int log_start;
      watchdog_ns = 160000.0;
      for (int b = 0; b < BLOCKS; b++)
        count_fill[b] = $urandom % 'h1000;
      for (int i = 0; i < 180; i++)
        stamp_fill[make_block(16 + i / 4, i % 4, (i * 7) % 16)] = (i * 11) % 250;
      start_run("checkpoint");
      set_floor(96);
      config_settle();

      // quiet checkpoint: about one cycle a word. The two halves of an epoch word follow each other
      // in one epoch store, which takes an op every two cycles, so 1.25 cycles a word is the bound.
      checkpoint_read(image, "quiet checkpoint", duration);
      $display("quiet checkpoint of %0d words took %0d cycles", BULK_WORDS, duration);
      check(duration <= BULK_WORDS * 5 / 4, $sformatf("quiet checkpoint took %0d cycles", duration));

      // checkpoint under four saturating streams: at most three cycles a word
      for (int i = 0; i < 6000; i++)
        for (int p = 0; p < 4; p++)
          void'(send_read(p, $urandom % BLOCKS, $urandom % 64, 0, vif.cycle + 3));
      cycles(100);
      checkpoint_read(image, "busy checkpoint", duration);
      $display("busy checkpoint of %0d words took %0d cycles", BULK_WORDS, duration);
      check(duration <= 3 * BULK_WORDS, $sformatf("checkpoint under traffic took %0d cycles", duration));
      port_queue[0].delete();
      port_queue[1].delete();
      port_queue[2].delete();
      port_queue[3].delete();
      settle("busy checkpoint");

      // checkpoint with bank 0 saturated by all four ports
      for (int i = 0; i < 2500; i++)
        for (int p = 0; p < 4; p++)
          void'(send_read(p, make_block((4 * i + p) % 256, 0, 0), 1, 0, vif.cycle + 3));
      cycles(50);
      checkpoint_read(image, "one-bank checkpoint", duration);
      $display("one-bank checkpoint took %0d cycles", duration);
      check(duration <= 3 * BULK_WORDS, $sformatf("checkpoint under one saturated bank took %0d cycles", duration));
      for (int p = 0; p < 4; p++)
        port_queue[p].delete();
      settle("one-bank checkpoint");

      // a sweep stalls behind a saturated bank 0 and completes once traffic eases
      for (int i = 0; i < 3000; i++)
        void'(send_read(0, make_block(i % 256, 2, 0), 0, 0, vif.cycle + 3));
      cycles(40);
      log_start = refresh_log.size();
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      cycles(2500);
      for (int i = log_start; i < refresh_log.size(); i++)
        check(refresh_log[i].data[24] || word_of(int'(refresh_log[i].data[13:0])) == 0,
              $sformatf("sweeper passed a saturated bank 0: candidate 0x%08h", refresh_log[i].data));
      status_read(REG_STATUS, value);
      check(value[1] == 1'b1, $sformatf("sweep stall: STATUS 0x%02h shows no sweep running", value));
      expect_status(REG_SWEEP_PASSES, 0, "sweep stall");
      port_queue[0].delete();
      wait_sweep_passes(1, 2, "sweep after the stall");
      settle("sweep after the stall");
      sweep_verify("sweep after the stall");

      // checkpoint, core reset, restore, and a sweep that refills the queue
      checkpoint_read(image, "checkpoint before restore", duration);
      for (int b = 0; b < BLOCKS; b++)
        count_fill[b] = 0;
      init_stores("store wiped");
      core_reset_pulse();
      wait_west_ready("after checkpoint reset");
      for (int a = 0; a < BULK_WORDS; a++)
        void'(send_bulk_write(a, image[a]));
      wait_idle("restore");
      cycles(32);
      for (int a = 0; a < BULK_WORDS; a++) begin
        blocks = address_blocks(a);
        foreach (blocks[j])
          if (is_count_address(a))
            model.preset_count(blocks[j], int'(image[a][16*j +: 16]));
          else
            model.preset_stamp(blocks[j], int'(image[a][8*j +: 8]));
      end
      model.dirty.delete();
      expect_status(REG_QUEUE_ENTRIES, 0, "after restore");
      refresh_mode = 0;
      queue_exact = 1;
      expected_queue.clear();
      begin
        entry_t required [$];
        entry_t optional [$];
        model.sweep_predict(required, optional, model.epoch, model.floor_value);
        check(optional.size() == 0, "restore sweep: model has optional candidates");
        check(required.size() > 100 && required.size() <= 210,
              $sformatf("restore sweep: %0d candidates planned", required.size()));
        foreach (required[i])
          check(expected_queue.offer_sweep(required[i]), "restore sweep: model queue refused a candidate");
      end
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      wait_sweep_passes(1, 2, "restore sweep");
      expect_status(REG_QUEUE_ENTRIES, expected_queue.entries(), "restore sweep queue");
      drain_refresh("restore drain");
      check(!expected_queue.has_out && expected_queue.entries() == 0, "restore drain: model queue not empty");
      queue_exact = 0;
      sweep_verify("restore sweep");
      settle("restore", 1);
    endtask

    // QUEUE
    task automatic test_queue();
      int values [int];
      int stamps [int];
      int_queue_t blocks;
      int block;
      int value;
      int crossings_before;
      int expected_drops;
      longint start_cycle;
      longint accepts;
      entry_t entry;
      watchdog_ns = 120000.0;
      start_run("queue");
      set_thresholds('h0100, 'h0200, 'h0300, 'h0400);

      // every event crosses: no crossing lost while the queue has room
      for (int i = 0; i < 240; i++)
        values[make_block(i / 16, 0, i % 16)] = 'h0100 * (1 + i % 4) - 1;
      preset_counts(values, "every event crosses");
      for (int i = 0; i < 240; i++)
        void'(send_read(i % 4, make_block(i / 16, 0, i % 16), 1, i % 5 == 0, vif.cycle + 3));
      settle("every event crosses");
      check(model.crossings_expected_missing == 0, "every event crosses: crossings lost");

      // every event crosses, queue held full: events keep at least one per two cycles, the rest is counted
      values.delete();
      for (int i = 0; i < 400; i++)
        values[make_block(16 + i / 16, 1 + i % 3, i % 16)] = 'h00ff;
      preset_counts(values, "crossing flood");
      refresh_mode = 0;
      crossings_before = crossing_seen_count;
      start_cycle = vif.cycle;
      accepts = read_accepts();
      for (int i = 0; i < 400; i++)
        void'(send_read(i % 4, make_block(16 + i / 16, 1 + i % 3, i % 16), 1, 0, vif.cycle + 3));
      wait_idle("crossing flood");
      accepts = read_accepts() - accepts;
      check(real'(accepts) / real'(vif.cycle - start_cycle) >= 0.5,
            $sformatf("crossing flood: %0d events in %0d cycles", accepts, vif.cycle - start_cycle));
      cycles(100);
      expect_status(REG_QUEUE_ENTRIES, QUEUE_CAPACITY, "crossing flood");
      expect_status(REG_DROPPED, 400 - QUEUE_CAPACITY - 1, "crossing flood");
      expect_status(REG_EVICTED, 0, "crossing flood");
      model.crossing_loss_possible = 1;
      drain_refresh("crossing flood drain");
      check(crossing_seen_count - crossings_before == QUEUE_CAPACITY + 1,
            $sformatf("crossing flood: %0d crossings delivered, expected %0d", crossing_seen_count - crossings_before,
                      QUEUE_CAPACITY + 1));
      settle("crossing flood");
      model.crossing_loss_possible = 0;
      core_reset_pulse();
      wait_west_ready("queue counters reset");
      expect_status(REG_DROPPED, 0, "after core reset");
      settle("queue counters reset");

      // lane 0 takes ops at g, g+2 and g+4 that all cross while other lanes cross in the same cycles
      for (int round = 0; round < 4; round++) begin
        values.delete();
        for (int i = 0; i < 3; i++)
          values[make_block(100 + 3 * round + i, round, 0)] = 'h0100 - 1;
        for (int i = 0; i < 45; i++)
          values[make_block(110 + round * 4 + i / 15, (i / 15 + round) % 4, 1 + i % 15)] = 'h0200 - 1;
        preset_counts(values, "lane 0 waits");
        for (int i = 0; i < 3; i++)
          void'(send_read(0, make_block(100 + 3 * round + i, round, 0), 1, i == 1, vif.cycle + 4 + round % 2));
        for (int i = 0; i < 45; i++)
          void'(send_read(1 + i % 3, make_block(110 + round * 4 + i / 15, (i / 15 + round) % 4, 1 + i % 15), 1, 0,
                          vif.cycle + 4));
        settle("lane 0 waits");
      end
      check(model.crossings_expected_missing == 0, "lane 0 waits: crossings lost");

      // a crossing and a sweeper candidate for one block are separate entries
      set_floor(16);
      config_settle();
      block = make_block(150, 2, 7);
      values.delete();
      values[block] = 'h00ff;
      preset_counts(values, "crossing and candidate");
      stamps.delete();
      stamps[block] = EPOCHS - 20;
      preset_stamps(stamps, "crossing and candidate");
      refresh_mode = 0;
      queue_exact = 1;
      expected_queue.clear();
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      check(sweep_required.size() == 1, $sformatf("crossing and candidate: %0d candidates planned",
                                                  sweep_required.size()));
      foreach (sweep_required[i])
        void'(expected_queue.offer_sweep(sweep_required[i]));
      wait_sweep_passes(1, 1, "crossing and candidate");
      void'(send_read(2, block, 1, 1, vif.cycle + 3));
      expected_queue.offer_crossing(make_entry(block, crossing_score(0, 'h0100), 1, 1, 0));
      cycles(40);
      expect_status(REG_QUEUE_ENTRIES, 1, "crossing and candidate");
      drain_refresh("crossing and candidate");
      check(!expected_queue.has_out && expected_queue.entries() == 0, "crossing and candidate: entries missing");
      queue_exact = 0;
      sweep_verify("crossing and candidate");
      settle("crossing and candidate");
      stamps[block] = STAMP_ERASED;
      preset_stamps(stamps, "crossing and candidate");

      // sweeper fills part of the queue, crossings fill the rest, evict sweep entries and are dropped
      stamps.delete();
      for (int i = 0; i < 150; i++)
        stamps[make_block(160 + i / 16, i % 4, i % 16)] = (EPOCHS - 8 - 12 * (i % 15)) % EPOCHS;
      preset_stamps(stamps, "queue fill");
      refresh_mode = 0;
      queue_exact = 1;
      expected_queue.clear();
      begin
        entry_t required [$];
        entry_t optional [$];
        model.sweep_predict(required, optional, model.epoch, model.floor_value);
        check(required.size() == 150 && optional.size() == 0,
              $sformatf("queue fill: %0d sweep candidates planned", required.size()));
        foreach (required[i])
          void'(expected_queue.offer_sweep(required[i]));
      end
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      wait_sweep_passes(2, 1, "queue fill sweep");
      expect_status(REG_QUEUE_ENTRIES, 149, "queue fill sweep");
      values.delete();
      for (int i = 0; i < 260; i++)
        values[make_block(200 + i / 16, i % 4, i % 16)] = 'h0100 * (1 + (i / 7) % 4) - 1;
      preset_counts(values, "queue fill crossings");
      for (int i = 0; i < 260; i++) begin
        block = make_block(200 + i / 16, i % 4, i % 16);
        value = int'(values[block]) + 1;
        void'(send_read(i % 4, block, 1, i % 3 == 0, vif.cycle + 3));
        expected_queue.offer_crossing(make_entry(block, crossing_score((i / 7) % 4, value), i % 3 == 0, 1, i));
        cycles(6);
      end
      cycles(50);
      expect_status(REG_QUEUE_ENTRIES, expected_queue.entries(), "queue full");
      expect_status(REG_EVICTED, expected_queue.evicted, "queue full");
      expect_status(REG_DROPPED, expected_queue.dropped, "queue full");
      model.crossing_loss_possible = 1;
      foreach (expected_queue.evicted_entries[i]) begin
        entry = expected_queue.evicted_entries[i];
        foreach (sweep_required[j])
          if (sweep_required[j].block == entry.block) begin
            sweep_required.delete(j);
            break;
          end
      end
      drain_refresh("queue full drain");
      check(!expected_queue.has_out && expected_queue.entries() == 0, "queue full drain: model queue not empty");
      queue_exact = 0;
      sweep_verify("queue full");
      settle("queue full");
      model.crossing_loss_possible = 0;

      // the sweeper leaves 32 entries free: with the port held its pass stops at 209 entries, and it
      // ends once the queue drains
      stamps.delete();
      for (int i = 0; i < 230; i++)
        stamps[make_block(16 + i / 16, i % 4, i % 16)] = EPOCHS - 10 - i % 100;
      preset_stamps(stamps, "sweeper reserve");
      refresh_mode = 0;
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      check(sweep_required.size() > QUEUE_CAPACITY - SWEEP_RESERVE + 1,
            $sformatf("sweeper reserve: %0d candidates planned", sweep_required.size()));
      cycles(8000);
      expect_status(REG_QUEUE_ENTRIES, QUEUE_CAPACITY - SWEEP_RESERVE + 1, "sweeper reserve");
      status_read(REG_STATUS, value);
      check(value[1] == 1'b1, $sformatf("sweeper reserve: STATUS 0x%02h shows the pass ended", value));
      drain_refresh("sweeper reserve drain");
      wait_sweep_passes(3, 1, "sweeper reserve");
      sweep_verify("sweeper reserve");
      settle("sweeper reserve");
    endtask

    // EPOCHS
    // Stamps from base + 1 to base + 3 are 253 to 251 steps old at epoch base, so the steps to base + 3
    // expire them, and stamps base + 250 to base + 253 age by three. The words lie on both sides of
    // the point that a pass has reached 100 to 300 cycles after it starts.
    int epoch_case [int];

    function automatic void epoch_case_fill(int base);
      epoch_case.delete();
      for (int w = 0; w < 5; w++)
        for (int i = 0; i < 7; i++)
          epoch_case[make_block(20 + 55 * w, (i + w) % 4, (3 * i + 5 * w) % 16)] =
              (base + (i < 3 ? 1 + i : 247 + i)) % EPOCHS;
    endfunction

    // Reads the stamps back and checks each block's age at the target against the steps since base
    task automatic epoch_case_check(int base, int target, string where);
      int value;
      int age;
      settle(where);
      foreach (epoch_case[b]) begin
        age = stamp_age(epoch_case[b], base) + (target - base + EPOCHS) % EPOCHS;
        if (age >= EPOCHS - 1)
          age = AGE_EXPIRED;
        if (!model.stamp_single(b, value)) begin
          fail($sformatf("%s: stamp of block 0x%04h not settled", where, b));
          continue;
        end
        check(stamp_age(value, target) == age,
              $sformatf("%s: block 0x%04h stamped %0d at epoch %0d reads %0d at epoch %0d, age %0d, expected age %0d",
                        where, b, epoch_case[b], base, value, target, stamp_age(value, target), age));
      end
    endtask

    // Polls the core's epoch up to the target. A step takes a 512-cycle pass and the reads come about
    // 200 cycles apart, so each read may show at most one step more than the last, and every step's
    // pass must run after the cycle given as since.
    task automatic epoch_steps(int base, int target, longint since, string where);
      int value;
      int status;
      int last;
      int steps;
      last = base;
      steps = (target - base + EPOCHS) % EPOCHS;
      forever begin
        ring_read(REG_CURRENT_EPOCH, value);
        ring_read(REG_STATUS, status);
        if (value != last) begin
          check(value == (last + 1) % EPOCHS,
                $sformatf("%s: current epoch went from %0d to %0d between two reads", where, last, value));
          last = value;
        end
        if (value == target && status >= 0 && status[2] == 1'b0)
          break;
        if (vif.cycle - since > 1500 * steps + 3000) begin
          fail($sformatf("%s: current epoch %0d (status 0x%02h) after %0d cycles, expected %0d", where, value, status,
                         vif.cycle - since, target));
          return;
        end
        repeat (12) @(posedge vif.ring_clk);
      end
      check(vif.cycle - since >= 480 * steps,
            $sformatf("%s: epoch %0d reached %0d cycles after the start, too soon for %0d expiry passes", where,
                      target, vif.cycle - since, steps));
    endtask

    // Stamps around the core's epoch, and EPOCH = base + 3 to come
    task automatic epoch_case_start(output int base, output int target, input string where);
      base = model.epoch;
      target = (base + 3) % EPOCHS;
      epoch_case_fill(base);
      preset_stamps(epoch_case, where);
    endtask

    // Right after the core reset: the epoch kept, then three expiry steps and every stamp's age
    task automatic epoch_case_finish(int base, int target, string where);
      int value;
      longint since;
      since = vif.cycle;
      wait_west_ready(where);
      status_read(REG_CURRENT_EPOCH, value);
      check(value == base, $sformatf("%s: CURRENT_EPOCH reads %0d after the reset, expected %0d", where, value, base));
      epoch_steps(base, target, since, where);
      model.epoch_advance(target);
      epoch_case_check(base, target, where);
    endtask

    // EPOCH = base + 3, and a core reset 100 to 300 cycles into the pass of the first step
    task automatic epoch_reset_in_pass(string where);
      int value;
      int base;
      int target;
      longint start;
      longint reset_at;
      epoch_case_start(base, target, where);
      ring_write(REG_EPOCH, target);
      start = vif.cycle;
      reset_at = start + 130 + $urandom % 160;
      cycles(60);
      ring_read(REG_STATUS, value);
      check(value >= 0 && value[2] == 1'b1,
            $sformatf("%s: STATUS 0x%02h shows no expiry pass after the EPOCH write", where, value));
      while (vif.cycle < reset_at)
        @(posedge vif.core_clk);
      core_reset_pulse();
      epoch_case_finish(base, target, where);
    endtask

    // EPOCH = base + 3 written in the first ring cycle after a core reset ends, or while the pin is held
    // low for 80 cycles
    task automatic epoch_write_across_core_reset(bit held, int offset, string where);
      int base;
      int target;
      longint fall;
      epoch_case_start(base, target, where);
      if (held) begin
        core_pin(1'b0);
        fall = vif.cycle;
        ring_write(REG_EPOCH, target);
        while (vif.cycle < fall + 80)
          @(posedge vif.core_clk);
        core_pin(1'b1);
      end else begin
        writes_after_core_release(1, REG_EPOCH, target, 0, offset, where);
      end
      epoch_case_finish(base, target, where);
    endtask

    // A ring reset: its initial transfer loads the ring's default epoch with no pass
    task automatic epoch_initial_load(string where);
      int value;
      wait (ring_tx.size() == 0);
      repeat (4) @(posedge vif.ring_clk);
      ring_reset_now();
      wait (vif.ring_r2 != FOREVER && vif.ring_r2 >= 0 && vif.ring_cycle >= vif.ring_r2 + 20);
      expect_status(REG_CURRENT_EPOCH, 0, where);
      status_read(REG_STATUS, value);
      check(value >= 0 && value[0] == 1'b1 && value[2] == 1'b0,
            $sformatf("%s: STATUS 0x%02h after the initial transfer", where, value));
      model.epoch = 0;
      config_settle();
    endtask

    task automatic test_epoch();
      int stamps [int];
      int counts [int];
      int value;
      int block_a;
      int block_b;
      int block_c;
      int block_d;
      int block_e;
      int block_f;
      int block_g;
      int block_h;
      int block_j;
      int block_k;
      int block_m;
      int block_z;
      int id;
      int passes;
      longint since;
      watchdog_ns = 650000.0;
      start_run("epoch");

      // expiry across core resets: a reset in an expiry pass, and EPOCH writes just after a reset and
      // in one. A ring reset between the cases takes the core back to epoch 0 with no pass.
      sweep_lenient = 1;
      epoch_reset_in_pass("core reset in an expiry pass");
      epoch_initial_load("initial transfer after a ring reset");
      epoch_write_across_core_reset(0, seed % 6, "epoch write after a core reset");
      epoch_initial_load("initial transfer after a ring reset");
      epoch_write_across_core_reset(1, 0, "epoch write in a core reset");
      ring_write(REG_EPOCH, 5);
      wait_epoch(5, 4000, "steps to 5");
      model.epoch_advance(5);

      // a core reset keeps the core's epoch: no step and no pass follow, although a bulk read opens
      // the epoch stores from the first cycle after the reset, before the core is configured
      fork
        core_reset_pulse();
        begin
          wait (vif.core_rst_n === 1'b0);
          wait (vif.core_rst_n === 1'b1);
          @(negedge vif.core_clk);
          void'(send_bulk_read(epoch_address(make_block(20, 0, 0))));
        end
      join
      wait_west_ready("core reset at epoch 5");
      wait_idle("core reset at epoch 5");
      expect_status(REG_CURRENT_EPOCH, 5, "core reset at epoch 5");
      expect_status(REG_STATUS, 1, "core reset at epoch 5");
      expect_status(REG_SWEEP_PASSES, 0, "core reset at epoch 5");
      sweep_lenient = 0;
      sweep_required.delete();
      sweep_optional.delete();

      // stores of the cases below, with the blocks above erased
      block_a = make_block(3, 0, 1);
      block_b = make_block(3, 1, 1);
      block_c = make_block(3, 2, 6);
      block_d = make_block(7, 3, 12);
      block_e = make_block(8, 0, 2);
      block_f = make_block(9, 1, 3);
      block_z = make_block(9, 2, 3);
      block_g = make_block(12, 0, 9);
      block_h = make_block(13, 1, 10);
      block_j = make_block(14, 2, 11);
      block_k = make_block(15, 3, 14);
      block_m = make_block(16, 0, 15);
      count_fill[block_a] = 'h0100;
      stamp_fill[block_a] = 250;
      count_fill[block_b] = 'h0500;
      stamp_fill[block_b] = 5;
      stamp_fill[block_c] = 6;
      stamp_fill[block_d] = STAMP_EXPIRED;
      count_fill[block_e] = COUNT_MAX;
      count_fill[block_f] = 'h0480;
      stamp_fill[block_f] = 5;
      stamp_fill[block_z] = 0;
      count_fill[block_g] = 'h0500;
      stamp_fill[block_j] = 8;
      foreach (epoch_case[b])
        stamp_fill[b] = STAMP_ERASED;
      preset_counts(count_fill, "epoch stores");
      preset_stamps(stamp_fill, "epoch stores");
      set_floor(10);
      config_settle();

      // a programmed block is queued by a pass; stamp 250 at epoch 5 ages 9, the expired stamp ages 254,
      // stamp 255 is skipped
      id = send_pe(block_g, 0);
      wait_accepted(id, "program G");
      settle("program G");
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      check(sweep_required.size() == 7, $sformatf("epoch 5 sweep: %0d candidates planned", sweep_required.size()));
      foreach (sweep_required[i])
        if (sweep_required[i].block == block_a)
          check(sweep_required[i].score == 20, "epoch 5 sweep: model scores stamp 250 wrong");
      wait_sweep_passes(1, 1, "epoch 5 sweep");
      sweep_verify("epoch 5 sweep");

      // once erased it is never queued again: every later pass, lenient or exact, rejects stamp 255
      id = send_pe(block_g, 1);
      wait_accepted(id, "erase G");
      settle("erase G");
      ring_write(REG_EPOCH, 7);
      sweep_lenient = 1;
      wait_epoch(7, 6000, "steps to 7");
      model.epoch_step(6);
      model.epoch_step(7);
      wait_sweep_passes(3, 2, "passes of the steps to 7");
      sweep_lenient = 0;
      sweep_required.delete();
      sweep_optional.delete();
      settle("steps to 7", 1);

      // a program during an expiry pass keeps the old epoch, the next epoch's stamps expire
      ring_write(REG_EPOCH, 8);
      passes = 0;
      for (int poll = 0; poll < 20; poll++) begin
        ring_read(REG_STATUS, value);
        if (value[2]) begin
          passes = 1;
          break;
        end
      end
      check(passes == 1, "epoch step to 8 never showed as busy");
      sweep_lenient = 1;
      id = send_pe(block_h, 0, 0, 8);
      wait_accepted(id, "program during the pass");
      wait_epoch(8, 6000, "step to 8");
      wait_sweep_passes(4, 1, "pass of the step to 8");
      model.epoch_step(8);
      settle("step to 8", 1);
      check(model.stamp_single(block_h, value) && (value == 7 || value == 8),
            $sformatf("program during the step to 8 stamped %0d", value));
      check(model.stamp_single(block_j, value) && value == STAMP_EXPIRED,
            $sformatf("stamp 8 after the step to 8 reads %0d, expected 254", value));

      // wrap: a block programmed at epoch 10 never scores as new
      ring_write(REG_EPOCH, 10);
      wait_epoch(10, 6000, "steps to 10");
      model.epoch_step(9);
      model.epoch_step(10);
      id = send_pe(block_k, 0);
      wait_accepted(id, "program K");
      settle("program K", 1);
      stamps[block_m] = 9;
      preset_stamps(stamps, "stamp 9 at epoch 10");
      // every step is polled, so the wrap must go from 253 straight to 0
      ring_write(REG_EPOCH, 9);
      since = vif.cycle;
      epoch_steps(10, 9, since, "253 steps");
      for (int e = 11; e != 10; e = (e + 1) % EPOCHS)
        model.epoch_step(e);
      cycles(100);
      ring_read(REG_STATUS, value);
      for (int poll = 0; poll < 100 && value[1]; poll++) begin
        cycles(500);
        ring_read(REG_STATUS, value);
      end
      sweep_lenient = 0;
      sweep_required.delete();
      sweep_optional.delete();
      settle("253 steps", 1);
      check(model.stamp_single(block_k, value) && value == 10, $sformatf("stamp of K after 253 steps %0d", value));
      check(model.stamp_single(block_m, value) && value == STAMP_EXPIRED,
            $sformatf("stamp 9 after the step to 9 reads %0d, expected 254", value));
      ring_read(REG_SWEEP_PASSES, passes);
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      foreach (sweep_required[i])
        if (sweep_required[i].block == block_k)
          check(sweep_required[i].score == SWEEP_SCORE_MAX, "model scores K below the maximum");
      wait_sweep_passes(passes + 1, 1, "sweep at epoch 9");
      sweep_verify("sweep at epoch 9");
      ring_write(REG_EPOCH, 12);
      sweep_lenient = 1;
      wait_epoch(12, 6000, "steps to 12");
      model.epoch_step(10);
      model.epoch_step(11);
      model.epoch_step(12);
      wait_sweep_passes(passes + 3, 2, "passes of the steps to 12");
      sweep_lenient = 0;
      sweep_required.delete();
      sweep_optional.delete();
      settle("steps to 12", 1);
      check(model.stamp_single(block_k, value) && value == STAMP_EXPIRED,
            $sformatf("stamp of K after 256 steps %0d, expected 254", value));
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      foreach (sweep_required[i])
        if (sweep_required[i].block == block_k)
          check(sweep_required[i].score == SWEEP_SCORE_MAX, "model scores K below the maximum");
      wait_sweep_passes(passes + 4, 1, "sweep at epoch 12");
      sweep_verify("sweep at epoch 12");

      // ignored epoch writes
      ring_write(REG_EPOCH, 254);
      ring_write(REG_EPOCH, 255);
      ring_read(REG_EPOCH, value);
      expect_status(REG_CURRENT_EPOCH, 12, "ignored epoch writes");
    endtask

    // REGISTER RING
    task automatic test_registers();
      int value;
      int tag;
      int values [int];
      int stamps [int];
      int passes;
      watchdog_ns = 120000.0;
      ring_idle_junk = 1;
      for (int i = 0; i < 12; i++)
        stamp_fill[make_block(30 + i, i % 4, i)] = 100 + i;
      start_run("registers");

      // defaults; the monitor checks each configuration register against the ring model
      for (int a = 0; a < 'h20; a++)
        ring_read(a, value);
      ring_read('h80, value);
      ring_read('hff, value);
      expect_status(REG_STATUS, 1, "registers defaults");
      expect_status(REG_CURRENT_EPOCH, 0, "registers defaults");
      expect_status(REG_QUEUE_ENTRIES, 0, "registers defaults");
      expect_status(REG_DROPPED, 0, "registers defaults");
      expect_status(REG_EVICTED, 0, "registers defaults");
      expect_status(REG_SWEEP_PASSES, 0, "registers defaults");

      // read-only and unused addresses ignore writes
      ring_write(REG_ID, 'h12);
      ring_write(REG_STATUS, 'hff);
      ring_write(REG_SWEEP_PASSES, 'h33);
      ring_write('h05, 'h44);
      ring_write('h16, 'h55);
      ring_write('hff, 'h66);
      for (int a = 0; a < 'h18; a++)
        ring_read(a, value);
      ring_read('hff, value);
      expect_status(REG_SWEEP_PASSES, 0, "writes to read-only registers");

      // staging byte: a LO write reads back the old value until its HI write
      ring_write(REG_THRESHOLD_LO + 2, 'h34);
      ring_read(REG_THRESHOLD_LO + 2, value);
      ring_read(REG_THRESHOLD_LO + 3, value);
      ring_write(REG_THRESHOLD_LO + 3, 'h05);
      ring_read(REG_THRESHOLD_LO + 2, value);
      ring_read(REG_THRESHOLD_LO + 3, value);
      ring_write(REG_FLOOR_LO, 'h80);
      ring_read(REG_FLOOR_LO, value);
      ring_write(REG_FLOOR_HI, 0);
      ring_read(REG_FLOOR_LO, value);
      ring_read(REG_FLOOR_HI, value);
      ring_write(REG_EPOCH, 254);
      ring_write(REG_EPOCH, 255);
      ring_read(REG_EPOCH, value);
      config_settle();
      model.crossing_loosen_all();

      // packets for other nodes, packets already done and cut packets pass and change nothing
      tag = ring_packet(1, 6, 0, REG_FLOOR_LO, 'h11);
      tag = ring_packet(1, 6, 0, REG_FLOOR_HI, 1);
      tag = ring_packet(0, 4, 0, REG_ID, 'h77);
      tag = ring_packet(1, NODE_ADDRESS, 1, REG_THRESHOLD_LO, 'h22);
      tag = ring_packet(1, NODE_ADDRESS, 1, REG_THRESHOLD_LO + 1, 'h01);
      tag = ring_packet(0, NODE_ADDRESS, 1, REG_ID, 'h99);
      begin
        ring_byte_t item;
        item.tag = -1;
        item.frame = 1'b1;
        item.data = {1'b1, 1'b0, 6'(NODE_ADDRESS)};
        ring_tx.push_back(item);
        item.frame = 1'b0;
        item.data = REG_EPOCH;
        ring_tx.push_back(item);
        item.frame = 1'b1;
        item.data = {1'b0, 1'b0, 6'(NODE_ADDRESS)};
        ring_tx.push_back(item);
        item.frame = 1'b0;
        item.data = REG_ID;
        ring_tx.push_back(item);
        item.data = 8'h00;
        ring_tx.push_back(item);
        item.frame = 1'b1;
        item.data = {1'b0, 1'b0, 6'(NODE_ADDRESS)};
        ring_tx.push_back(item);
      end
      repeat (20) @(posedge vif.ring_clk);
      for (int a = 0; a < 'h10; a++)
        ring_read(a, value);

      // new thresholds apply to the next ops
      set_thresholds('h0534, 'h0900, 'h1200, 'h1400);
      values[make_block(50, 1, 5)] = 'h0533;
      values[make_block(51, 2, 6)] = 'h08ff;
      values[make_block(52, 3, 7)] = 'h1300;
      values[make_block(53, 0, 8)] = 'h13ff;
      preset_counts(values, "new thresholds");
      foreach (values[b])
        void'(send_read(b % 4, b, 300, 0, vif.cycle + 3));
      settle("new thresholds");
      check(model.crossings_expected_missing == 0, "new thresholds: crossings lost");

      // a threshold of 0 is never crossed
      set_thresholds('h0534, 0, 'h1200, 'h1400);
      values.delete();
      values[make_block(54, 1, 9)] = 'h08f0;
      values[make_block(55, 2, 10)] = 'h11ff;
      preset_counts(values, "disabled threshold");
      foreach (values[b])
        void'(send_read(b % 4, b, 300, 0, vif.cycle + 3));
      settle("disabled threshold");
      check(model.crossings_expected_missing == 0, "disabled threshold: crossings lost");

      // the floor decides the sweep; a start during a pass brings exactly one more pass
      set_floor(212);
      config_settle();
      ring_write(REG_CONTROL, 0);
      repeat (40) @(posedge vif.ring_clk);
      expect_status(REG_SWEEP_PASSES, 0, "control write of 0");
      ring_write(REG_CONTROL, 1);
      sweep_expect(2);
      ring_write(REG_CONTROL, 1);
      ring_write(REG_CONTROL, 1);
      ring_write(REG_CONTROL, 1);
      status_read(REG_STATUS, value);
      check(value[1] == 1'b1, $sformatf("STATUS 0x%02h shows no sweep running", value));
      wait_sweep_passes(2, 2, "double start");
      repeat (40) @(posedge vif.ring_clk);
      expect_status(REG_SWEEP_PASSES, 2, "double start");
      sweep_verify("double start");

      // queue entries as the status copy shows them
      refresh_mode = 0;
      values.delete();
      for (int i = 0; i < 6; i++)
        values[make_block(60 + i, 0, i)] = 'h0533;
      preset_counts(values, "queue entries");
      foreach (values[b])
        void'(send_read(0, b, 1, 0, vif.cycle + 3));
      wait_idle("queue entries");
      expect_status(REG_QUEUE_ENTRIES, 5, "queue entries");
      settle("queue entries");
      expect_status(REG_QUEUE_ENTRIES, 0, "queue entries drained");
      ring_idle_junk = 0;
    endtask

    // RESETS
    // Random traffic up to a reset of one domain or both, an access in the first cycle after, and
    // a reset in each cycle of a configuration transfer.
    task automatic first_access_after_core_reset(string where);
      int bulk_id;
      int event_id;
      int block;
      int value;
      wait (vif.core_rst_n === 1'b0);
      dma_queue.delete();
      wait (vif.core_rst_n === 1'b1);
      @(negedge vif.core_clk);
      block = make_block(250, 3, 15);
      bulk_id = send_bulk_read(count_address(block));
      event_id = send_read(2, block, 9, 0);
      ring_read(REG_ID, value);
      check(value == ID_VALUE, $sformatf("%s: ID read %0d right after the core reset", where, value));
      wait_accepted(bulk_id, where);
      check(dma_first_reset == vif.core_r2 && dma_first_accept == vif.core_r2 + 2,
            $sformatf("%s: first bulk request after the reset taken at edge %0d, reset ended at edge %0d", where,
                      dma_first_accept, vif.core_r2));
      wait_accepted(event_id, where);
    endtask

    // Drops the core reset pin just before edge f1_edge, so that the synchronised reset asserts at
    // f1_edge + 1
    task automatic core_reset_before(longint f1_edge, int length_cycles = 8);
      while (vif.cycle < f1_edge - 1)
        @(negedge vif.core_clk);
      #(period_ns * (0.05 + 0.4 * ($urandom % 1000) / 1000.0));
      set_core_pin(1'b0);
      #(period_ns * length_cycles);
      set_core_pin(1'b1);
    endtask

    // Releases the core reset pin so that the synchronised reset ends in the ring_clk cycle before the
    // edge that samples the next ring byte, and sends writes back to back from delay ring cycles after
    // that edge. offset (0 to 5) places the end of the reset within that cycle.
    task automatic writes_after_core_release(int count, int address, int data, int delay, int offset,
                                             string where);
      ring_byte_t idle;
      int tags [$];
      real first_edge_ns;
      real release_ns;
      longint start;
      core_pin(1'b0);
      cycles(10);
      wait (ring_tx.size() == 0);
      @(posedge vif.ring_clk);
      first_edge_ns = $realtime + ring_period_ns;
      idle = '0;
      idle.tag = -1;
      repeat (delay)
        ring_tx.push_back(idle);
      repeat (count)
        tags.push_back(ring_packet(1, NODE_ADDRESS, 0, address, data));
      repeat (offset + 1) @(posedge vif.core_clk);
      #(period_ns * 0.3);
      set_core_pin(1'b1);

      // edge R, the second after the pin rises
      repeat (2) @(posedge vif.core_clk);
      release_ns = $realtime;
      check(release_ns < first_edge_ns && release_ns > first_edge_ns - ring_period_ns,
            $sformatf("%s: core reset ended at %0.3f ns, not in the ring cycle before %0.3f ns", where, release_ns,
                      first_edge_ns));
      start = vif.cycle;
      foreach (tags[i]) begin
        while (!ring_answer.exists(tags[i]) && vif.cycle - start < 1000)
          @(posedge vif.ring_clk);
        if (ring_answer.exists(tags[i]))
          ring_answer.delete(tags[i]);
        else
          fail($sformatf("%s: write of 0x%02h to register 0x%02h got no answer", where, data, address));
      end
    endtask

    // Polls until SWEEP_PASSES reads the given count with no pass running, once a pass has been seen
    // running, and then checks that no further pass follows
    task automatic expect_sweep_passes(int passes, string where);
      int value;
      int status;
      bit busy_seen;
      longint start;
      busy_seen = 0;
      start = vif.cycle;
      repeat (10) @(posedge vif.ring_clk);
      forever begin
        ring_read(REG_SWEEP_PASSES, value);
        ring_read(REG_STATUS, status);
        if (status >= 0 && status[1])
          busy_seen = 1;
        if (value == passes % 256 && status >= 0 && !status[1] && (busy_seen || passes == 0))
          break;
        if (vif.cycle - start > (passes + 1) * 24000) begin
          fail($sformatf("%s: sweep passes %0d (status 0x%02h, a pass %s running) after %0d cycles, expected %0d",
                         where, value, status, busy_seen ? "seen" : "never seen", vif.cycle - start, passes));
          return;
        end
        repeat (4) @(posedge vif.ring_clk);
      end
      repeat (40) @(posedge vif.ring_clk);
      expect_status(REG_SWEEP_PASSES, passes % 256, where);
      expect_status(REG_STATUS, 1, where);
    endtask

    // CONTROL writes made after the core reset ends, before the core's first transfer, or while the pin
    // is held low for 80 cycles, each a start once the core is configured. delay and offset are those of
    // writes_after_core_release.
    task automatic control_across_core_reset(int writes, int delay, int offset, bit held, string where);
      longint fall;
      if (held) begin
        core_pin(1'b0);
        fall = vif.cycle;
        repeat (writes)
          ring_write(REG_CONTROL, 1);
        check(vif.core_rst_n === 1'b0, $sformatf("%s: writes ended after the reset", where));
        while (vif.cycle < fall + 80)
          @(posedge vif.core_clk);
        core_pin(1'b1);
      end else begin
        writes_after_core_release(writes, REG_CONTROL, 1, delay, offset, where);
      end
      wait_west_ready(where);
      if (writes > 1)
        expect_sweep_passes(sweep_passes_of(writes), where);
      else
        expect_sweep_start(where);
    endtask

    // A pass with no traffic takes about 22,000 cycles, so one that has started shows as running in
    // the next status copies
    task automatic expect_sweep_start(string where);
      int status;
      for (int poll = 0; poll < 12; poll++) begin
        repeat (4) @(posedge vif.ring_clk);
        ring_read(REG_STATUS, status);
        if (status >= 0 && status[1] == 1'b1)
          return;
      end
      fail($sformatf("%s: STATUS 0x%02h, no sweep pass started", where, status));
    endtask

    // Threshold 0 written while the pin is held low, after the ring has sent the core its registers
    // from before the write. The core must hold its west ports until it has the new value, so an event
    // that lifts a count from 0x1fff to 0x2000, offered from the end of the reset on, crosses nothing.
    task automatic threshold_in_core_reset(string where);
      int values [int];
      int block;
      int taken;
      int id;
      longint fall;
      block = make_block(251, 2, 6);
      values[block] = 'h1fff;
      preset_counts(values, where);
      drain_refresh(where);
      taken = refresh_log.size();
      core_pin(1'b0);
      fall = vif.cycle;
      repeat (6) @(posedge vif.ring_clk);
      set_threshold(0, 'h1800);
      while (vif.cycle < fall + 80)
        @(posedge vif.core_clk);
      model.threshold = ring.threshold;
      model.crossing_loosen_all();
      core_pin(1'b1);
      id = send_read(1, block, 1, 0);
      wait_accepted(id, where);
      cycles(60);
      check(refresh_log.size() == taken,
            $sformatf("%s: the first event after the reset crossed the old threshold 0 (0x%08h)", where,
                      refresh_log.size() > taken ? refresh_log[taken].data : 0));
      config_settle();
      settle(where);
      set_threshold(0, 'h2000);
      config_settle();
      model.crossing_loosen_all();
    endtask

    task automatic reset_traffic(int duration);
      random_traffic(duration, random_blocks(48), 35, 15, 8, 1, 1);
    endtask

    function automatic int_queue_t low_blocks();
      int_queue_t blocks;
      for (int i = 0; i < 48; i++)
        blocks.push_back(make_block(128 + i, i % 4, (i * 3) % 16));
      return blocks;
    endfunction

    task automatic threshold_probe(int expected_threshold, string where);
      int values [int];
      int block;
      int taken;
      longint start;
      block = make_block(255, $urandom % 4, $urandom % 16);
      values[block] = 'h1fff;
      preset_counts(values, where);
      drain_refresh(where);
      taken = refresh_log.size();
      void'(send_read(1, block, 1, 0));
      start = vif.cycle;
      while (vif.cycle - start < 60)
        @(posedge vif.core_clk);
      if (expected_threshold == 'h2000)
        check(refresh_log.size() == taken + 1 && refresh_log[taken].data == refresh_word(block, 388, 0, 1),
              $sformatf("%s: no crossing of the default threshold 0 at 0x2000", where));
      else
        check(refresh_log.size() == taken, $sformatf("%s: crossing under threshold 0x%04h", where, expected_threshold));
      settle(where);
    endtask

    task automatic test_core_reset();
      int value;
      int x;
      watchdog_ns = 400000.0;
      start_run("core reset");
      expect_status(REG_SWEEP_PASSES, 0, "first transfer after a core reset");
      expect_status(REG_STATUS, 1, "first transfer after a core reset");

      // CONTROL writes across a core reset give the passes that they give with the core running. A
      // write in each ring cycle from the first edge after the reset ends until the core is configured
      // must start a pass, which the next reset cuts short, and two writes just after the reset or
      // in it must give exactly two passes.
      for (int delay = 0; delay <= 6; delay++)
        control_across_core_reset(1, delay, (seed + 3 * delay) % 6, 0,
                                  $sformatf("control write %0d ring cycles after a core reset", delay));
      control_across_core_reset(2, 0, seed % 6, 0, "two control writes after a core reset");
      control_across_core_reset(2, 0, 0, 1, "two control writes in a core reset");

      threshold_in_core_reset("threshold write in a core reset");

      // alone in mid-traffic, from random traffic and phase, with an access just after
      for (int round = 0; round < 3; round++) begin
        refresh_mode = 2;
        rsp_mode = 2;
        reset_traffic(600);
        cycles(50 + $urandom % 450);
        fork
          core_reset_pulse();
          first_access_after_core_reset("core reset in traffic");
        join
        wait_idle("core reset traffic");
        refresh_mode = 1;
        rsp_mode = 1;
        settle("core reset in traffic");
        expect_status(REG_SWEEP_PASSES, 0, "core reset in traffic");
        expect_status(REG_QUEUE_ENTRIES, 0, "core reset in traffic");
        expect_status(REG_STATUS, 1, "core reset in traffic");
      end

      // a transfer accepted at the edge where the reset asserts is lost, seven cycles before it counts
      for (int offset = 0; offset < 12; offset++) begin
        int values [int];
        int block;
        longint reset_edge;
        block = make_block(240 + offset, 1, offset);
        values[block] = 0;
        values[block ^ 'h0040] = 0;
        preset_counts(values, "reset edge");
        reset_edge = vif.cycle + 20;
        void'(send_read(offset % 4, block, 100 + offset, 0, reset_edge - offset, 1));
        void'(send_bulk_write(count_address(block ^ 'h0040), 64'h1234 << (16 * slot_of(block)),
                              reset_edge - offset));
        core_reset_before(reset_edge - 1);
        check(vif.core_f2 == reset_edge, $sformatf("reset edge: synchronised reset at %0d, planned %0d", vif.core_f2,
                                               reset_edge));
        wait_west_ready("reset edge");
        wait_idle("reset edge");
        settle("reset edge");
      end

      // after those resets a CONTROL write starts exactly one pass, and other transfers none, and so
      // does a CONTROL write in a core reset over stores in use
      sweep_once("control write after core resets");
      set_floor(300);
      config_settle();
      expect_status(REG_STATUS, 1, "floor write after the pass");
      expect_status(REG_SWEEP_PASSES, 1, "floor write after the pass");
      control_in_core_reset();
      wait_west_ready("second control write in a core reset");
      expect_sweep_passes(1, "second control write in a core reset");
      sweep_verify("second control write in a core reset");

      // in each cycle of a configuration transfer: the reset pin falls from about one ring cycle
      // before the register write lands until the handshake has long finished. Each EPOCH write is
      // one step, whose pass the core must run after the reset, and the sweeps of the steps score
      // blocks that the random traffic left.
      sweep_lenient = 1;
      for (int offset = 0; offset < 64; offset++) begin
        x = 1 + offset / 2;
        if (offset % 2 == 0) begin
          fork
            ring_write(REG_EPOCH, x);
            begin
              wait (ring_tx.size() == 1);
              repeat (offset) @(posedge vif.core_clk);
              core_reset_pulse();
            end
          join
          wait_west_ready("core reset in transfer");
          wait_epoch(x, 4000, "core reset in transfer");
          model.epoch_advance(x);
          status_read(REG_STATUS, value);
          check(value >= 0 && value[0] == 1'b1 && value[2] == 1'b0,
                $sformatf("core reset in an epoch transfer: STATUS 0x%02h after the step to %0d", value, x));
        end else begin
          ring_write(REG_THRESHOLD_LO, 'h00);
          fork
            ring_write(REG_THRESHOLD_LO + 1, offset % 4 == 1 ? 'h18 : 'h20);
            begin
              wait (ring_tx.size() == 1);
              repeat (offset) @(posedge vif.core_clk);
              core_reset_pulse();
            end
          join
          wait_west_ready("core reset in transfer");
          config_settle();
          threshold_probe(offset % 4 == 1 ? 'h1800 : 'h2000, "core reset in transfer");
          expect_status(REG_STATUS, 1, "core reset in a threshold transfer");
        end
      end
      expect_status(REG_STATUS, 1, "after the transfer resets");
      settle("after the transfer resets", 1);
      sweep_lenient = 0;
    endtask

    // Reads a status register in the packet whose first byte the node samples at edge R2 + first_edge
    // of the ring reset now under way, where the monitor requires 0, and STATUS once a copy must
    // have arrived
    task automatic status_after_ring_reset(int address, int first_edge, string where);
      int value;
      wait (vif.ring_rst_n === 1'b0);
      wait (vif.ring_rst_n === 1'b1);
      wait (vif.ring_r2 != FOREVER && vif.ring_cycle >= vif.ring_r2 + first_edge - 1);
      check(ring_tx.size() == 0, $sformatf("%s: ring still busy at the end of the reset", where));
      ring_read(address, value);

      // data byte at R2 + 10, where a copy at most six cycles old was taken after the reset
      wait (vif.ring_cycle >= vif.ring_r2 + STATUS_FIRST_COPY_EDGE + STATUS_COPY_AGE - 4);
      ring_read(REG_STATUS, value);
      check(value >= 0 && value[0] == 1'b1,
            $sformatf("%s: STATUS 0x%02h at ring edge R2+%0d shows no copy of the configured core", where, value,
                      vif.ring_cycle - vif.ring_r2));
    endtask

    // Writes CONTROL while the core is held in reset. The pass that it starts is expected once the
    // reset has begun, since the reset clears the candidates expected before it.
    task automatic control_in_core_reset();
      core_pin(1'b0);
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      cycles(20);
      core_pin(1'b1);
      cycles(4);
    endtask

    // One CONTROL write, one pass
    task automatic sweep_once(string where);
      int passes;
      status_read(REG_SWEEP_PASSES, passes);
      ring_write(REG_CONTROL, 1);
      sweep_expect(1);
      wait_sweep_passes(passes + 1, 1, where);
      sweep_verify(where);
      expect_status(REG_SWEEP_PASSES, (passes + 1) % 256, where);
    endtask

    task automatic ring_first_access(string where);
      int value;
      wait (vif.ring_rst_n === 1'b0);
      ring_tx.delete();
      wait (vif.ring_rst_n === 1'b1);
      wait (vif.ring_r2 != FOREVER && vif.ring_cycle >= vif.ring_r2);
      ring_read(REG_ID, value);
      check(value == ID_VALUE, $sformatf("%s: ID read %0d in the first cycle after the ring reset", where, value));
      ring_read(REG_THRESHOLD_LO + 1, value);
    endtask

    task automatic test_ring_reset();
      int value;
      watchdog_ns = 200000.0;

      // a pass that a core reset cuts short is not run again, and the ring resets below follow a
      // CONTROL write that the core has carried out, so their initial transfers must start no pass
      start_run("ring reset");
      ring_write(REG_CONTROL, 1);
      expect_sweep_start("control write before the ring resets");
      core_reset_pulse();
      wait_west_ready("core reset in a pass");
      expect_status(REG_SWEEP_PASSES, 0, "core reset in a pass");
      expect_status(REG_STATUS, 1, "core reset in a pass");
      set_thresholds('h1800, 'h4000, 'h8000, 'hc000);
      set_floor(300);
      config_settle();

      // alone in mid-traffic: the core runs on, the ring and then the core take the defaults
      for (int round = 0; round < 3; round++) begin
        ring_idle_junk = 1;
        refresh_mode = 2;
        random_traffic(600, low_blocks(), 40, 10, 6, 0, 0);
        cycles(150 + $urandom % 200);
        void'(ring_packet(1, 9, 0, REG_FLOOR_LO, 3));
        void'(ring_packet(0, 3, 0, REG_ID, 3));
        fork
          ring_reset_pulse();
          ring_first_access("ring reset in traffic");
          begin
            wait (vif.ring_rst_n === 1'b0);
            wait (vif.ring_rst_n === 1'b1);
            @(negedge vif.core_clk);
            void'(send_read(0, make_block(200, 0, 0), 3, 0));
            void'(send_bulk_read(count_address(make_block(200, 0, 0))));
          end
        join
        ring_tx.delete();
        ring_idle_junk = 0;
        config_settle();
        model.crossing_loosen_all();
        wait_idle("ring reset traffic");
        settle("ring reset in traffic");
        for (int a = 0; a < 'h10; a++)
          ring_read(a, value);
        expect_status(REG_CURRENT_EPOCH, 0, "ring reset in traffic");
        expect_status(REG_STATUS, 1, "ring reset in traffic");
        expect_status(REG_SWEEP_PASSES, 0, "ring reset in traffic");
        threshold_probe('h2000, "ring reset in traffic");
        set_thresholds('h1800, 'h4000, 'h8000, 'hc000);
      end

      // in each cycle of a configuration transfer, from just before the write lands at the node
      for (int offset = 0; offset < 80; offset += 2) begin
        // a write that the reset cuts off gets no answer
        ring_write(REG_THRESHOLD_LO, 'h00);
        fork
          ring_access(1, REG_THRESHOLD_LO + 1, 'h18, value);
          begin
            wait (ring_tx.size() == 1);
            repeat (offset) @(posedge vif.core_clk);
            ring_reset_now();
          end
          status_after_ring_reset(offset % 4 ? REG_STATUS : REG_CURRENT_EPOCH, 1 + offset / 2 % 2,
                                  "ring reset in transfer");
        join
        config_settle();
        model.crossing_loosen_all();
        ring_read(REG_THRESHOLD_LO + 1, value);
        threshold_probe('h2000, "ring reset in transfer");
      end
      for (int offset = 0; offset < 8; offset++) begin
        fork
          ring_access(1, REG_EPOCH, 3, value);
          begin
            wait (ring_tx.size() == 1);
            repeat (offset * 9) @(posedge vif.core_clk);
            ring_reset_now();
          end
          status_after_ring_reset(REG_STATUS, 1 + offset % 2, "ring reset in an epoch transfer");
        join
        config_settle();
        wait_epoch(0, 8000, "ring reset in an epoch transfer");
        expect_status(REG_STATUS, 1, "ring reset in an epoch transfer");
      end

      // a pass, then a ring reset against the core's sweep toggle of 1: the initial transfer starts
      // no pass, the status copy counts the pass only once it arrives, and the next CONTROL write
      // starts exactly one pass
      sweep_once("control write before a ring reset");
      fork
        ring_reset_now();
        status_after_ring_reset(REG_SWEEP_PASSES, 1, "ring reset after a pass");
      join
      config_settle();
      model.crossing_loosen_all();
      expect_status(REG_STATUS, 1, "initial transfer after a pass");
      expect_status(REG_SWEEP_PASSES, 1, "initial transfer after a pass");
      sweep_once("control write after a ring reset");
    endtask

    task automatic test_both_reset();
      int value;
      watchdog_ns = 200000.0;
      start_run("both resets");
      for (int round = 0; round < 6; round++) begin
        set_thresholds('h1800, 'h4000, 'h8000, 'hc000);
        refresh_mode = 2;
        rsp_mode = 2;
        reset_traffic(300 + $urandom % 300);
        cycles(100 + $urandom % 300);
        if (round >= 2) begin
          ring_write(REG_THRESHOLD_LO, 'h00);
          ring_write(REG_THRESHOLD_LO + 1, 'h19);
          repeat ((round - 2) * 9) @(posedge vif.core_clk);
        end
        fork
          core_reset_pulse();
          ring_reset_pulse();
          begin
            int values [int];
            int block;
            int taken;
            wait (vif.core_rst_n === 1'b0);
            wait (vif.core_rst_n === 1'b1);
            @(negedge vif.core_clk);
            block = make_block(254, round % 4, round);
            void'(send_bulk_write(count_address(block), 64'h1fff << (16 * slot_of(block))));
            taken = refresh_log.size();
            void'(send_read(3, block, 1, 0));
          end
          ring_first_access("both resets");
        join
        wait_west_ready("both resets");
        wait_idle("both resets");
        refresh_mode = 1;
        rsp_mode = 1;
        config_settle();
        model.crossing_loosen_all();
        settle("both resets");
        foreach (refresh_log[i])
          if (refresh_log[i].data[13:0] == make_block(254, round % 4, round) && refresh_log[i].taken > vif.cycle - 2000)
            check(refresh_log[i].data == refresh_word(make_block(254, round % 4, round), 388, 0, 1),
                  $sformatf("both resets: first event crossed as 0x%08h", refresh_log[i].data));
        expect_status(REG_CURRENT_EPOCH, 0, "both resets");
        threshold_probe('h2000, "both resets");
      end
    endtask

    // RANDOM
    task automatic test_random();
      int_queue_t blocks;
      int value;
      watchdog_ns = 200000.0;
      for (int b = 0; b < BLOCKS; b++)
        if ($urandom % 64 == 0)
          stamp_fill[b] = $urandom % 254;
      start_run("random");
      set_floor(200 + $urandom % 100);
      config_settle();
      for (int round = 0; round < 6; round++) begin
        blocks = random_blocks(20 + $urandom % 200);
        refresh_mode = 2;
        rsp_mode = round % 2 ? 2 : 1;
        refresh_ready_percent = 20 + $urandom % 80;
        if (round % 3 == 1) begin
          ring_write(REG_CONTROL, 1);
          sweep_expect(1);
        end
        random_traffic(800, blocks, 10 + $urandom % 80, $urandom % 40, $urandom % 30, 1, 1);
        wait_idle("random traffic");
        if (round % 3 == 1)
          wait_sweep_passes(1 + round / 3, 2, "random sweep");
        settle("random traffic");
        if (round % 3 == 1)
          sweep_verify("random sweep");
      end
      settle("random end", 1);
    endtask

    virtual task run_test();
      case (test_name)
        "workload": test_workload();
        "spacing": test_spacing();
        "bulk": test_bulk();
        "checkpoint": test_checkpoint();
        "queue": test_queue();
        "epoch": test_epoch();
        "registers": test_registers();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "both_reset": test_both_reset();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
