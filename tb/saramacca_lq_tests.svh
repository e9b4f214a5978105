  // DIRECTED ADDRESSES FROM THE REFERENCE MODEL

  logic [43:0] bank0_addresses [64];
  logic [43:0] ssbf_alias [32];
  logic [43:0] invf_alias [32];

  task automatic load_address_lists();
    $readmemh("tests/cases/ssbf_bank0.hex", bank0_addresses);
    $readmemh("tests/cases/ssbf_alias.hex", ssbf_alias);
    $readmemh("tests/cases/invf_alias.hex", invf_alias);
    foreach (bank0_addresses[i])
      if (ssbf_slot(bank0_addresses[i])[0] != 1'b0)
        fail($sformatf("address %h from ssbf_bank0.hex is not in SSBF bank 0", bank0_addresses[i]));
  endtask

  function automatic void use_bank0_list();
    address_list.delete();
    foreach (bank0_addresses[i])
      address_list.push_back(bank0_addresses[i]);
    address_list_next = 0;
    address_mode = 3;
  endfunction

  task automatic wait_written_back(input int uid_from);
    int guard = 0;
    forever begin
      bit waiting = 1'b0;
      for (int position_index = 0; position_index < live_count; position_index++) begin
        int entry;
        entry = (head_index + position_index) % LQ_DEPTH;
        if (e_uid[entry] >= uid_from && e_wb_state[entry] != 2)
          waiting = 1'b1;
      end
      if (!waiting && dispatch_queue.size() == 0)
        break;
      wait_cycles(1);
      guard++;
      if (guard > 2000) begin
        fail("directed loads were never written back");
        break;
      end
    end
    wait_cycles(3);
  endtask

  // Memory changes by another agent, announced on the invalidation port
  function automatic void script_invalidation(int at_cycle, logic [43:0] paddr, bit modify);
    inv_op_t op;
    op.at_cycle = at_cycle;
    op.line = paddr[43:6];
    op.modify = modify;
    op.doubleword = paddr[43:3];
    inv_script.push_back(op);
  endfunction

  task automatic run_reading_registers(input int cycles);
    int stop;
    logic [31:0] previous_alloc;
    previous_alloc = 0;
    stop = cycle + cycles;
    while (cycle < stop) begin
      logic [31:0] data;
      bit error;
      ahb_read(REG_CNT_ALLOC, data, error);
      if (error)
        fail("CNT_ALLOC read in traffic ended with ERROR");
      else if (data < previous_alloc || longint'(data) > count_alloc)
        fail($sformatf("CNT_ALLOC reads %0d in traffic, previous %0d, allocated so far %0d", data, previous_alloc, count_alloc));
      previous_alloc = data;
      ahb_read(REG_STATUS, data, error);
      if (error || data[15:8] > LQ_DEPTH || data[20:16] > REEXEC_DEPTH)
        fail($sformatf("STATUS reads %h in traffic (error %0d)", data, error));
      wait_hcycles(int'(rng_test.range(4, 60)));
    end
  endtask

  // RANDOM MIXED TRAFFIC

  task automatic test_random();
    generate_program = 1'b1;
    flag_percent = 40;
    store_percent = 25;
    inv_percent = 12;
    inv_modify_percent = 50;
    squash_percent = 1;
    early_percent = 5;
    lp2_percent = 50;
    response_max = 14;
    commit_idle_percent = 15;
    alloc_idle_percent = 10;
    wb_idle_percent = 10;
    wb_order = seed % 2;
    pool_lines = 12 + int'(seed % 8);
    jump_percent = seed % 2 ? 1 : 3;
    jump_max = 900;
    run_reading_registers(20000);

    // Load pipe 2 nearly always asking, so that reads go out as urgent
    lp2_percent = 95;
    run_reading_registers(3000);
    lp2_percent = 50;

    // Wide random addresses, longer cache latency, squashes
    address_mode = 2;
    response_min = 4;
    response_max = 30;
    squash_percent = 3;
    run_reading_registers(8000);

    // Filter bypass: every flagged load is held or flushed
    drain("random traffic");
    check_registers("after random traffic");
    set_bypass(1'b1);
    generate_program = 1'b1;
    address_mode = 0;
    run_reading_registers(2000);
    drain("bypass traffic");
    set_bypass(1'b0);

    check_registers("end of random test");
    zero_counters();
    check_registers("after zeroing counters");
  endtask

  // R1 AND R2: STAMPS, QUEUED FILTER WRITES AND EARLY COMMIT REQUESTS

  task automatic store_burst_then_load(input int base, input int burst, input int rule, input bit same_doubleword);
    int uid_from;
    logic [43:0] target;
    stc_enable = 1'b0;
    uid_from = uid_next;
    // Older stores fill the SSBF bank 0 queue; the last one is store B
    for (int k = 0; k < burst; k++)
      dispatch_store(rng_test, bank0_addresses[(base + k) % 64], 1'b1, 0);
    target = same_doubleword ? bank0_addresses[(base + burst - 1) % 64] : bank0_addresses[(base + burst) % 64];
    dispatch_load(rng_test, target, 1'b1, rule, 0, 1'b1);
    dispatch_load(rng_test, bank0_addresses[(base + burst + 1) % 64], 1'b1, rule, 0, 1'b0);
    wait_written_back(uid_from);
    stc_enable = 1'b1;
    wait_cycles(40);
  endtask

  task automatic test_stamps();
    load_address_lists();
    generate_program = 1'b0;
    garbage_percent = 30;
    response_min = 2;
    response_max = 10;

    // R2: request before the older stores reach the store-commit port; the
    // load's re-execution must wait for them
    for (int round = 0; round < 32; round++)
      store_burst_then_load(round * 7, 1 + round % 6, 2, round % 3 != 0);
    drain("R2 store bursts");
    check_registers("after early requests");

    // Stamps across the 16-bit wrap, with early requests mixed in
    generate_program = 1'b1;
    flag_percent = 60;
    store_percent = 30;
    early_percent = 20;
    inv_percent = 10;
    jump_percent = 30;
    jump_max = 1200;
    pool_lines = 10;
    wait_cycles(4000);
    for (int k = 0; k < 40 && ssn_now < 70000; k++)
      wait_cycles(500);
    drain("stamp wrap");
    if (ssn_now < 65536)
      fail($sformatf("stamp wrap was not reached (ssn_now %0d)", ssn_now));
    check_registers("after stamp wrap");

    // Store runs without loads, each from a core reset
    long_store_run(32767);
    long_store_run(32768);
    long_store_run(65535);
    check_registers("end of stamps test");
  endtask

  // LONG STORE RUNS

  // A run of stores with no load among them, then a flagged load L whose
  // youngest older store commits to L's doubleword after L's write-back. The
  // stores keep ssn_now up to date, so L's stamp is one ahead of it and the
  // last store must hit L. With ssn_now left at zero, L's stamp lies 2^15 or
  // more ahead and the store's filter stamp does not read as newer.
  task automatic long_store_run(input int stores);
    int uid_from, entry, guard;
    logic [43:0] target;
    logic [43:0] run_addresses [$];
    core_reset(9);
    wait_core_ready();
    default_knobs();
    generate_program = 1'b0;

    target = address_in_ssbf_slot(10'(rng_test.below(1024)));
    for (int k = 0; run_addresses.size() < 64; k++) begin
      logic [43:0] paddr;
      paddr = pool_base + 44'(k * 64 + 8 * (k % 8));
      if (ssbf_slot(paddr) != ssbf_slot(target) && invf_slot(paddr) != invf_slot(target))
        run_addresses.push_back(paddr);
    end
    for (int k = 0; k < stores; k++)
      dispatch_store(rng_test, run_addresses[k % 64], 1'b1, 0);
    guard = 0;
    while (store_queue.size() > 0 && guard < stores) begin
      wait_cycles(50);
      guard += 50;
    end
    if (store_queue.size() > 0)
      fail($sformatf("long store run of %0d: %0d stores never committed", stores, store_queue.size()));
    wait_cycles(4);
    expect_read(REG_SSN, {ssn_committed[15:0], ssn_now[15:0]}, 32'hFFFF_FFFF,
                $sformatf("SSN after a run of %0d stores", stores));

    last_progress_cycle = cycle;
    stc_enable = 1'b0;
    dispatch_store(rng_test, target, 1'b1, 0);
    uid_from = uid_next;
    dispatch_load(rng_test, target, 1'b1, 0, 0, 1'b1);
    wait_written_back(uid_from);
    entry = -1;
    for (int position_index = 0; position_index < live_count; position_index++)
      if (e_uid[(head_index + position_index) % LQ_DEPTH] == uid_from)
        entry = (head_index + position_index) % LQ_DEPTH;
    stc_enable = 1'b1;
    wait_cycles(60);
    if (entry < 0)
      fail($sformatf("long store run of %0d: the flagged load was never allocated", stores));
    else if (e_outcome[entry] != HELD || e_final[entry] != 2)
      fail($sformatf("long store run of %0d: load at entry %0d (stamp %0d) got verdict %0d and ended %0d, expected held and flushed",
                     stores, entry, e_stamp[entry], e_outcome[entry], e_final[entry]));
    drain("long store run");
    check_registers($sformatf("after a run of %0d stores", stores));
  endtask

  task automatic test_filters();
    load_address_lists();
    generate_program = 1'b0;
    garbage_percent = 30;
    response_min = 2;
    response_max = 10;

    // R1: store and younger flagged load to one doubleword, request in the next cycle
    for (int round = 0; round < 24; round++)
      store_burst_then_load(round * 3, 4 + round % 5, 0, 1'b1);
    // R1: request in the same cycle as the last store
    for (int round = 0; round < 24; round++)
      store_burst_then_load(round * 5, 4 + round % 5, 1, 1'b1);
    drain("R1 store bursts");
    check_registers("after store bursts");

    // R1 on the invalidation path: a run of invalidations, the last one to the
    // load's line, with the request in the next or the same cycle
    for (int round = 0; round < 32; round++) begin
      int uid_from, start;
      logic [43:0] target;
      target = bank0_addresses[(round * 11) % 64];
      uid_from = uid_next;
      dispatch_load(rng_test, target, 1'b1, 0, 0, 1'b1);
      wait_written_back(uid_from);
      commit_enable = 1'b0;
      start = cycle + 2;
      for (int k = 0; k < 6; k++)
        script_invalidation(start + k, bank0_addresses[(round * 11 + k + 1) % 64], 1'b0);
      script_invalidation(start + 6, target, round % 4 != 3);
      for (int position_index = 0; position_index < live_count; position_index++) begin
        int entry;
        entry = (head_index + position_index) % LQ_DEPTH;
        if (e_uid[entry] >= uid_from)
          e_not_before[entry] = start + 6 + (round % 2);
      end
      commit_enable = 1'b1;
      wait_cycles(40);
    end
    drain("R1 invalidation path");

    // Two store commits to one SSBF slot in one cycle, and aliasing lines
    for (int round = 0; round < 16; round++) begin
      int uid_from;
      stc_enable = 1'b0;
      uid_from = uid_next;
      dispatch_store(rng_test, ssbf_alias[2 * round], 1'b1, 0);
      dispatch_store(rng_test, ssbf_alias[2 * round + 1], 1'b1, 0);
      dispatch_load(rng_test, ssbf_alias[2 * round], 1'b1, 0, 0, 1'b1);
      dispatch_load(rng_test, ssbf_alias[2 * round + 1], 1'b1, 0, 0, 1'b0);
      dispatch_load(rng_test, invf_alias[2 * round], 1'b1, 0, 0, 1'b0);
      wait_written_back(uid_from);
      script_invalidation(cycle + 2, invf_alias[2 * round + 1], 1'b0);
      stc_enable = 1'b1;
      wait_cycles(30);
    end
    drain("slot aliasing");
    check_registers("after R1");

    test_clear();
    test_clear_collisions();
  endtask

  // CHECK READS IN THE CYCLE THE CLEAR WRITES

  task automatic test_clear_collisions();
    default_knobs();
    generate_program = 1'b0;
    clear_collision_rounds(1'b0, 16);
    clear_collision_rounds(1'b1, 16);
    check_registers("after clear collisions");
  endtask

  // A flagged load L with stamp S = 2^13 k - 2 is truly hit: its slot holds
  // S + 1, written after its write-back by its older store (SSBF) or by an
  // invalidation that changed its data. A younger load then moves ssn_now to
  // 2^13 k, which starts a clear, and L's request follows that allocation by
  // one more cycle each round. L's word is number 3 of its filter, and its
  // word in the other filter is 24 or above, so that the other clear does not
  // reach it during the sweep. In the round whose check reads L's word in the
  // cycle the clear writes it, the macro model returns the AND of S + 1 and
  // S + 3, which is older than S. The load must still be held.
  task automatic clear_collision_rounds(input bit invalidation, input int offsets);
    string filter;
    filter = invalidation ? "invalidation filter" : "SSBF";
    for (int offset = 0; offset < offsets; offset++) begin
      int uid_load, uid_cross, entry, planned;
      longint base;
      logic [43:0] target, other;

      target = '0;
      for (int tries = 0; tries < 4096; tries++) begin
        if (invalidation) begin
          target = address_in_invf_slot({2'(tries), 6'd3});
          if (ssbf_slot(target)[7:1] >= 24)
            break;
        end else begin
          target = address_in_ssbf_slot({2'(tries), 7'd3, 1'b0});
          if (invf_slot(target)[5:0] >= 24)
            break;
        end
      end
      other = pool_base + 44'(offset * 64 + 32768);
      while (ssbf_slot(other) == ssbf_slot(target) || invf_slot(other) == invf_slot(target))
        other = other + 44'd64;

      base = ((ssn_now >> 13) + 1) << 13;
      stc_enable = 1'b0;
      ssn_dispatch = base - 3;
      dispatch_store(rng_test, invalidation ? other : target, 1'b1, 0);
      uid_load = uid_next;
      dispatch_load(rng_test, target, 1'b1, 0, cycle + 100000, 1'b1);
      wait_written_back(uid_load);
      entry = -1;
      for (int position_index = 0; position_index < live_count; position_index++)
        if (e_uid[(head_index + position_index) % LQ_DEPTH] == uid_load)
          entry = (head_index + position_index) % LQ_DEPTH;
      if (entry < 0) begin
        fail("clear collision round: the flagged load was never allocated");
        continue;
      end
      stc_enable = 1'b1;
      wait_cycles(8);
      if (invalidation) begin
        script_invalidation(cycle + 2, target, 1'b1);
        wait_cycles(6);
      end

      // Crossing load, allocated in the next cycle
      stc_enable = 1'b0;
      ssn_dispatch = base - 1;
      dispatch_store(rng_test, other + 44'd8, 1'b1, 0);
      uid_cross = uid_next;
      planned = cycle + 1;
      e_not_before[entry] = planned + offset;
      dispatch_load(rng_test, other + 44'd16, 1'b0, 0, 0, 1'b1);
      wait_cycles(2);
      if (dispatch_queue.size() > 0 || e_alloc_cycle[(entry + 1) % LQ_DEPTH] != planned)
        fail($sformatf("clear collision round %0d: crossing load not allocated in cycle %0d", offset, planned));
      wait_cycles(40);
      if (e_outcome[entry] != HELD)
        fail($sformatf("clear collision round %0d (%s): flagged entry %0d with stamp %h got verdict %0d, expected held",
                       offset, filter, entry, e_stamp[entry][15:0],
                       e_outcome[entry]));
      stc_enable = 1'b1;
      drain("clear collision round");
      poll_clear_done();
    end
  endtask

  // R3 AND R5: BANK CONFLICTS AND FULL QUEUES

  task automatic test_latency();
    load_address_lists();

    // R3: flagged loads all in SSBF bank 0, three per request and back to back
    use_bank0_list();
    generate_program = 1'b1;
    flag_percent = 100;
    store_percent = 0;
    commit_lanes_max = 3;
    wait_cycles(1500);
    commit_lanes_max = 1;
    wait_cycles(500);
    commit_lanes_max = 2;
    wait_cycles(500);

    // Same-bank loads with some filter hits
    commit_lanes_max = 3;
    store_percent = 15;
    inv_percent = 20;
    inv_modify_percent = 40;
    wait_cycles(1500);
    drain("R3 same-bank traffic");
    check_registers("end of latency test");
  endtask

  task automatic test_full();
    // R5: allocation at full rate into a queue one group short of full
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 100;
    store_percent = 0;
    commit_enable = 1'b0;
    wb_order = 3;
    garbage_percent = 50;
    address_mode = 0;
    pool_lines = 64;
    wait_cycles(200);
    if (live_count < LQ_DEPTH - 3)
      fail($sformatf("queue did not fill (%0d entries)", live_count));

    // Every load is re-executed with bypass set, which reads back each stored
    // value and address; a lost write-back shows as a mismatch.
    drain_with_bypass();

    // R5: write-back at full rate into one bank with the buffer nearly full
    generate_program = 1'b1;
    commit_enable = 1'b0;
    wb_order = 3;
    wb_delay = 40;
    wait_cycles(60);
    wb_delay = 2;
    wait_cycles(120);
    drain_with_bypass();

    // Sustained traffic with random write-back order
    default_knobs();
    generate_program = 1'b1;
    wb_order = 1;
    flag_percent = 50;
    inv_percent = 10;
    wait_cycles(2000);
    drain("random write-back order");
    check_registers("end of full-queue test");
  endtask

  task automatic drain_with_bypass();
    set_bypass(1'b1);
    generate_program = 1'b0;
    commit_enable = 1'b1;
    drain("bypass re-execution of a full queue");
    set_bypass(1'b0);
  endtask

  // R6 AND R7: HELD LOADS, FLUSH FROM THE OLDEST, LATE RESPONSES

  task automatic test_reexec();
    load_address_lists();

    for (int round = 0; round < 6; round++) begin
      int uid_from, oldest;
      set_bypass(1'b1);
      // R6: sixteen held loads, the oldest one stale
      response_min = 2;
      response_max = 45 + round * 5;
      response_fast_count = request_count + 1;
      commit_enable = 1'b0;
      uid_from = uid_next;
      for (int k = 0; k < 20; k++)
        dispatch_load(rng_test, pool_base + 44'((round * 20 + k) * 8), 1'b1, 0, 0, k % 3 == 0);
      wait_written_back(uid_from);
      oldest = -1;
      for (int position_index = 0; position_index < live_count; position_index++) begin
        int entry;
        entry = (head_index + position_index) % LQ_DEPTH;
        if (oldest < 0 && e_uid[entry] == uid_from)
          oldest = entry;
      end
      script_invalidation(cycle + 1, e_paddr[oldest], 1'b1);
      wait_cycles(3);
      commit_enable = 1'b1;

      // R7: after the flush, new held loads take the slots whose responses
      // are still outstanding
      wait_cycles(14);
      response_max = 8;
      uid_from = uid_next;
      for (int k = 0; k < 24; k++)
        dispatch_load(rng_test, pool_base + 44'((round * 24 + k) * 8 + 4096), 1'b1, 0, 0, 1'b0);
      wait_cycles(200);
      drain("R6 and R7 round");
      set_bypass(1'b0);
    end
    check_registers("after R6 and R7");

    // Arbiter: load pipe 2 always asking, so every read goes out as urgent
    set_bypass(1'b1);
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 100;
    lp2_percent = 100;
    wait_cycles(1200);
    lp2_percent = 70;
    wait_cycles(800);
    drain("urgent reads");

    // An urgent head squashed while it waits: the grant must come back
    generate_program = 1'b0;
    lp2_percent = 100;
    for (int round = 0; round < 12; round++) begin
      int uid_from, oldest;
      uid_from = uid_next;
      for (int k = 0; k < 4; k++)
        dispatch_load(rng_test, pool_base + 44'((round * 4 + k) * 8), 1'b1, 0, 0, 1'b0);
      wait_written_back(uid_from);
      oldest = -1;
      for (int wait_count = 0; wait_count < 100 && oldest < 0; wait_count++) begin
        foreach (held_queue[i])
          if (oldest < 0 && held_queue[i].uid == uid_from)
            oldest = held_queue[i].entry;
        wait_cycles(1);
      end
      if (oldest < 0) begin
        fail("directed load was never held");
        continue;
      end
      squash_script_entry = oldest;
      squash_script_cycle = cycle + 12 + round;
      if ($test$plusargs("debug"))
        $display("BENCH squash of held entry %0d planned for cycle %0d", oldest, squash_script_cycle);
      wait_cycles(40);
      drain("urgent head squashed");
    end
    set_bypass(1'b0);
    check_registers("after urgent reads");

    // Squashes with responses outstanding
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 60;
    inv_percent = 30;
    inv_modify_percent = 30;
    squash_percent = 6;
    response_min = 3;
    response_max = 40;
    lp2_percent = 30;
    wait_cycles(3000);
    drain("squashes with late responses");
    check_registers("after squashes with late responses");

    commit_space_rounds(8);
    busy_slot_ready_rounds();
    flagged_request_ready_rounds();
    squash_at_hold_rounds();
    check_registers("end of re-execution test");
  endtask

  // Written-back flagged loads requested three and two at a time against slow
  // responses, so that many are in the check pipeline while the queue fills
  task automatic commit_space_rounds(input int rounds);
    default_knobs();
    set_bypass(1'b1);
    for (int round = 0; round < rounds; round++) begin
      int uid_from;
      commit_enable = 1'b0;
      commit_alternate = 1'b1;
      response_min = 30 + 4 * round;
      response_max = 50 + 4 * round;
      uid_from = uid_next;
      for (int k = 0; k < 36; k++)
        dispatch_load(rng_test, pool_base + 44'((round * 36 + k) * 8 + 32768), 1'b1, 0, 0, 1'b0);
      wait_written_back(uid_from);
      commit_enable = 1'b1;
      wait_cycles(80);
      drain("commit space round");
    end
    set_bypass(1'b0);
    default_knobs();
  endtask

  // N held loads keep their slots busy while the cache holds every response
  // back. Each load's line is invalidated before its request, so the check is
  // hit and the load is held. Once no flagged load is in flight and no request
  // is on the pins, rob_commit_ready must be high in the next cycle.
  task automatic busy_slot_ready_rounds();
    int busy_counts [4] = '{8, 10, 12, 14};
    default_knobs();
    generate_program = 1'b0;
    foreach (busy_counts[round]) begin
      int busy, uid_from, held_from, checked;
      bit reported, previous_idle;
      logic [2:0] previous_commit_valid;
      logic [43:0] base;
      busy = busy_counts[round];
      base = pool_base + 44'(round * 4096 + 131072);

      // Flagged loads, written back and not yet requested
      commit_enable = 1'b0;
      uid_from = uid_next;
      for (int k = 0; k < busy; k++)
        dispatch_load(rng_test, base + 44'(k * 64), 1'b1, 0, 0, 1'b0);
      wait_written_back(uid_from);

      // Newer stamps in every load's invalidation slot
      for (int k = 0; k < busy; k++)
        script_invalidation(cycle + 2 + k, base + 44'(k * 64), 1'b0);
      wait_cycles(busy + 4);

      // Requests against responses held back
      response_min = 4000;
      response_max = 4000;
      held_from = count_held;
      commit_enable = 1'b1;
      previous_commit_valid = 3'b111;
      reported = 1'b0;
      checked = 0;
      for (int step = 0; step < 400 && checked < 48; step++) begin
        wait_cycles(1);

        // The model has taken the previous cycle's requests and verdicts
        previous_idle = previous_commit_valid == 3'b000 && verdict_queue.size() == 0
                        && slots_low <= REEXEC_DEPTH - 2;
        if (previous_idle && !rob_commit_ready && !reported) begin
          fail($sformatf("N = %0d busy slots: rob_commit_ready low with %0d re-execution slots busy after a cycle with every verdict given and no request",
                         busy, slots_low));
          reported = 1'b1;
        end
        if (previous_idle && count_held - held_from == busy && slots_low == busy)
          checked++;
        previous_commit_valid = rob_commit_valid;
      end
      if (checked < 48)
        fail($sformatf("N = %0d busy slots: only %0d loads held and %0d slots busy, commit ready not checked",
                       busy, count_held - held_from, slots_low));
      expect_read(REG_STATUS, expected_status(), 32'h001F_FF01, $sformatf("N = %0d busy slots", busy));

      // Release the responses
      response_min = 2;
      response_max = 8;
      for (int t = 0; t < 16; t++)
        if (tag_busy[t] && !tag_answered[t])
          tag_due[t] = cycle + 2;
      drain($sformatf("N = %0d busy slots", busy));
    end
    default_knobs();
  endtask

  // Flagged loads requested one to three at a time with FILTER_BYPASS set, so
  // every one is held and keeps its slot while the cache holds the responses
  // back. A request of k loads with every earlier verdict given and N slots
  // busy must see rob_commit_ready high in the next cycle when N + k + 2 is
  // at most 16. Each pass starts the count of k at another value, so that
  // every k meets both low and high N.
  task automatic flagged_request_ready_rounds();
    int checked [4] = '{0, 0, 0, 0};
    default_knobs();
    generate_program = 1'b0;
    set_bypass(1'b1);
    for (int pass = 0; pass < 3; pass++) begin
      int round;
      logic [43:0] base;
      base = pool_base + 44'(pass * 8192 + 1048576);
      response_min = 50000;
      response_max = 50000;
      round = 0;
      while (slots_low + (pass + round) % 3 + 3 <= REEXEC_DEPTH) begin
        int count, uid_from, busy, requested, guard;
        count = (pass + round) % 3 + 1;

        // Flagged loads written back, none requested
        commit_enable = 1'b0;
        uid_from = uid_next;
        for (int k = 0; k < count; k++)
          dispatch_load(rng_test, base + 44'((round * 3 + k) * 64), 1'b1, 0, 0, 1'b0);
        wait_written_back(uid_from);

        // One request of all of them
        commit_enable = 1'b1;
        requested = 0;
        busy = 0;
        for (guard = 0; guard < 20 && requested == 0; guard++) begin
          wait_cycles(1);
          if (rob_commit_valid != 0 && rob_commit_ready) begin
            requested = $countones(rob_commit_valid);
            busy = slots_low;
            if (verdict_queue.size() != 0)
              requested = -1;
          end
        end
        commit_enable = 1'b0;
        wait_cycles(1);
        if (requested != count) begin
          fail($sformatf("k = %0d: %0d loads requested with nothing in flight, ready not checked", count, requested));
        end else if (busy + count + 2 <= REEXEC_DEPTH) begin
          if (!rob_commit_ready)
            fail($sformatf("rob_commit_ready low after a request of %0d flagged loads with %0d re-execution slots busy and every earlier verdict given",
                           count, busy));
          checked[count]++;
        end

        // Every verdict given and every read sent
        for (guard = 0; guard < 100 && (verdict_queue.size() != 0 || held_queue.size() != 0); guard++)
          wait_cycles(1);
        wait_cycles(2);
        round++;
      end

      // Release the responses
      response_min = 2;
      response_max = 8;
      for (int t = 0; t < 16; t++)
        if (tag_busy[t] && !tag_answered[t])
          tag_due[t] = cycle + 2;
      drain($sformatf("flagged request pass %0d", pass));
    end
    set_bypass(1'b0);
    default_knobs();
    $display("BENCH flagged request ready checks: %0d with k = 1, %0d with k = 2, %0d with k = 3",
             checked[1], checked[2], checked[3]);
  endtask

  // A squash removes held load L one to five cycles after its lone request,
  // so that in one round it lands in the cycle before the held verdict and
  // the slot that L fills must drop it at once. L finds 0 to 14 slots busy
  // with loads whose responses are held back, so it fills every slot but the
  // last in turn. The bench fails on any read, result or flush for L from the
  // second cycle after the squash.
  task automatic squash_at_hold_rounds();
    int taken = 0;
    default_knobs();
    generate_program = 1'b0;
    set_bypass(1'b1);
    for (int busy = 0; busy < REEXEC_DEPTH - 1; busy++) begin
      logic [43:0] base;
      base = pool_base + 44'(busy * 4096 + 2097152);

      // One more slot busy, its response held back
      if (busy > 0) begin
        int uid_from, guard;
        commit_enable = 1'b0;
        response_min = 50000;
        response_max = 50000;
        uid_from = uid_next;
        dispatch_load(rng_test, base, 1'b1, 0, 0, 1'b0);
        wait_written_back(uid_from);
        commit_enable = 1'b1;
        wait_cycles(2);
        for (guard = 0; guard < 100 && (verdict_queue.size() != 0 || held_queue.size() != 0); guard++)
          wait_cycles(1);
        if (slots_low != busy)
          fail($sformatf("%0d re-execution slots busy, %0d expected", slots_low, busy));
        response_min = 2;
        response_max = 8;
      end

      for (int delay = 1; delay <= 5; delay++) begin
        int uid, entry, guard;
        commit_enable = 1'b0;
        uid = uid_next;
        dispatch_load(rng_test, base + 44'(delay * 64), 1'b1, 0, 0, 1'b0);
        wait_written_back(uid);
        entry = -1;
        for (int position_index = 0; position_index < live_count; position_index++)
          if (e_uid[(head_index + position_index) % LQ_DEPTH] == uid)
            entry = (head_index + position_index) % LQ_DEPTH;

        // Squash planned from the request cycle
        commit_enable = 1'b1;
        for (guard = 0; guard < 20 && !(rob_commit_valid != 0 && rob_commit_ready); guard++)
          wait_cycles(1);
        squash_script_entry = entry;
        squash_script_cycle = cycle + delay;
        wait_cycles(delay + 12);
        if (is_removed(uid))
          taken++;
        for (guard = 0; guard < 200 && (slots_low > busy || verdict_queue.size() != 0 || held_queue.size() != 0
                                       || result_queue.size() != 0); guard++)
          wait_cycles(1);
      end
    end

    response_min = 2;
    response_max = 8;
    for (int t = 0; t < 16; t++)
      if (tag_busy[t] && !tag_answered[t])
        tag_due[t] = cycle + 2;
    drain("squash at hold");
    set_bypass(1'b0);
    default_knobs();
    if (taken < 5 * (REEXEC_DEPTH - 1))
      fail($sformatf("only %0d of %0d squashes at a held verdict were taken", taken, 5 * (REEXEC_DEPTH - 1)));
    $display("BENCH squash at hold rounds: %0d of %0d squashes taken", taken, 5 * (REEXEC_DEPTH - 1));
  endtask

  // R8 AND RESETS

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 40;
    inv_percent = 10;
    response_max = 20;
    lp2_percent = 30;
    expect_write_ok(REG_CTRL, 32'd0, "CTRL");
    wait_cycles(500);

    // R8: fabric reset alone in mid-traffic with a core read in flight; an
    // access in the first hclk cycle after the release waits and completes
    for (int round = 0; round < 3; round++) begin
      fork
        ahb_read(REG_CNT_ALLOC, data, error);
        begin
          wait_hcycles(1 + round);
          fabric_reset(4 + round);
        end
      join
      fabric_first_access(REG_CTRL, {31'd0, bypass}, 1'b0);
      wait_cycles(300);
    end

    // The same with the core quiet, so that a stale answer would show
    drain("before quiet fabric reset");
    for (int round = 0; round < 3; round++) begin
      fork
        ahb_read(REG_CNT_ALLOC, data, error);
        begin
          wait_hcycles(2 + round);
          fabric_reset(4);
        end
      join
      fabric_first_access(REG_SSN, {ssn_committed[15:0], ssn_now[15:0]}, 1'b1);
    end
    check_registers("after fabric resets");
    fabric_reset_during_writes();
    first_writes_after_fabric_reset();
    first_writes_after_both_resets();

    // R8: core reset alone in mid-traffic with an AHB read of a core register
    for (int round = 0; round < 3; round++) begin
      generate_program = 1'b1;
      wait_cycles(400 + round * 37);
      fork
        begin
          ahb_read(REG_SSN, data, error);
          if (!error)
            fail($sformatf("core-register read in flight at core reset completed OKAY with %h", data));
        end
        begin
          wait_hcycles(1);
          #(clk_period * 0.31);
          rst_n = 1'b0;
        end
      join
      // In reset: ID answers, core registers give ERROR
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
      if (ahb_waits != 0)
        fail("ID read in core reset had wait states");
      ahb_read(REG_CNT_RETIRE, data, error);
      if (!error)
        fail("core-register read during core reset completed OKAY");
      ahb_write(REG_CTRL, 32'h1, error);
      if (!error)
        fail("core-register write during core reset completed OKAY");
      wait_cycles(5);
      generate_program = 1'b0;
      #(clk_period * 0.43);
      rst_n = 1'b1;
      // Access in the first hclk cycle after the release ends with ERROR, the next is answered
      ahb_immediate = 1'b1;
      ahb_read(REG_SSN, data, error);
      ahb_immediate = 1'b0;
      if (!error)
        fail($sformatf("core-register read in the first hclk cycle after core reset completed OKAY with %h", data));
      ahb_read(REG_SSN, data, error);
      if (error || data != 32'd0)
        fail($sformatf("second SSN read after core reset gave %h (error %0d)", data, error));
      wait_core_ready();
      check_registers("after core reset");
    end

    // Invalidations in every cycle of the clear that follows a core reset are
    // ignored, and must not hold the clear off
    for (int round = 0; round < 2; round++) begin
      int start;
      generate_program = 1'b1;
      wait_cycles(200);
      fork
        core_reset(9);
        begin
          wait (!rst_n);
          generate_program = 1'b0;
        end
      join
      start = cycle;
      for (int k = 0; k < 600; k++)
        script_invalidation(cycle + k, pool_base + 44'(k * 64 + 4096), 1'b0);
      wait_core_ready();
      if (cycle - start > 500)
        fail($sformatf("clear after core reset took %0d cycles under invalidations", cycle - start));
      inv_script.delete();
      check_registers("after a reset clear under invalidations");
      for (int k = 0; k < 16; k++)
        dispatch_load(rng_test, pool_base + 44'(k * 64 + 4096 + 8 * (k % 8)), 1'b1, 0, 0, 1'b0);
      wait_cycles(60);
      drain("loads after invalidations during the reset clear");
    end

    // Core reset with re-executions outstanding and a fabric reset on top
    set_bypass(1'b1);
    generate_program = 1'b1;
    flag_percent = 100;
    response_min = 10;
    response_max = 40;
    wait_cycles(300);
    fork
      core_reset(9);
      begin
        wait (!rst_n);
        generate_program = 1'b0;
      end
    join
    wait_core_ready();
    wait_cycles(20);
    check_registers("after core reset with reads outstanding");
    default_knobs();
    generate_program = 1'b1;
    wait_cycles(300);
    fork
      core_reset(11);
      fabric_reset(6);
    join
    fabric_first_access(REG_ID, ID_VALUE, 1'b1);
    wait_core_ready();
    generate_program = 1'b1;
    wait_cycles(400);
    drain("after both resets");
    check_registers("end of resets test");
  endtask

  // A write in flight when hresetn falls is carried out whole or dropped.
  // The core is quiet, so CTRL and the counter hold exactly the old or the new
  // value. The reset falls from 0 to 5.5 hclk cycles into the write.
  task automatic fabric_reset_during_writes();
    logic [31:0] data;
    bit error;
    for (int round = 0; round < 24; round++) begin
      logic [7:0] address;
      logic [31:0] old_value, new_value, mask;
      for (int k = 0; k < 4; k++)
        dispatch_load(rng_test, pool_base + 44'(k * 8), 1'b0, 0, 0, 1'b0);
      drain("before a fabric reset during a write");
      address = round % 2 ? REG_CNT_ALLOC : REG_CTRL;
      old_value = round % 2 ? 32'(count_alloc) : {31'd0, bypass};
      new_value = round % 2 ? 32'd0 : {31'd0, !bypass};
      mask = round % 2 ? 32'hFFFF_FFFF : 32'h3;
      fork
        ahb_write(address, round % 2 ? 32'hFFFF_FFFF : new_value, error);
        begin
          #(hclk_period * 0.5 * (round / 2));
          fabric_reset(4);
        end
      join
      wait_hcycles(2);
      ahb_read(address, data, error);
      if (error)
        fail($sformatf("read of %h after a fabric reset during its write ended with ERROR", address));
      else if ((data & mask) != old_value && (data & mask) != new_value)
        fail($sformatf("register %h reads %h after a fabric reset %0d half cycles into its write, expected %h or %h",
                       address, data, round / 2, old_value, new_value));
      if (round % 2)
        count_alloc = data;
      else
        bypass = data[0];
    end
    // CTRL holds one bit, so a toggling write reads back as the old or the new
    // value whatever happens to it. Write 1 over 1 instead: a write carried out
    // with its data lost then reads 0, which is neither. The reset falls in
    // quarter hclk steps from 0 to 5.5 cycles into the write.
    for (int step = 0; step <= 22; step++) begin
      for (int k = 0; k < 4; k++)
        dispatch_load(rng_test, pool_base + 44'(k * 8), 1'b0, 0, 0, 1'b0);
      drain("before a fabric reset during a write of CTRL's own value");
      if (!bypass)
        set_bypass(1'b1);
      fork
        ahb_write(REG_CTRL, 32'd1, error);
        begin
          #(hclk_period * 0.25 * step);
          fabric_reset(4);
        end
      join
      wait_hcycles(2);
      ahb_read(REG_CTRL, data, error);
      if (error)
        fail("read of CTRL after a fabric reset during a write of its own value ended with ERROR");
      else if ((data & 32'h3) != 32'd1)
        fail($sformatf("CTRL reads %h after a fabric reset %0d quarter cycles into a write of 1 over 1, expected 1",
                       data, step));
      bypass = data[0];
    end
    set_bypass(1'b0);
    check_registers("after fabric resets during writes");
  endtask

  // Write CTRL with its address phase at once, then read it back. An ERROR
  // must leave CTRL as it was.
  task automatic write_ctrl_at_once(input bit value, input int edge_number, input int expect_error,
                                    input string what);
    logic [31:0] data;
    bit error;
    ahb_immediate = 1'b1;
    ahb_write(REG_CTRL, {31'd0, value}, error);
    ahb_immediate = 1'b0;
    if (expect_error == 1 && !error)
      fail($sformatf("%s: write of CTRL at hclk edge %0d after the release completed OKAY, the core's release is not yet seen",
                     what, edge_number));
    if (expect_error == 0 && error)
      fail($sformatf("%s: write of CTRL at hclk edge %0d after the release ended with ERROR", what, edge_number));
    if (!error)
      bypass = value;
    expect_read(REG_CTRL, {31'd0, bypass}, 32'h3,
                $sformatf("%s, CTRL written at hclk edge %0d after the release (error %0d)", what, edge_number, error));
  endtask

  // Fabric reset alone while the core runs unflagged traffic, which
  // FILTER_BYPASS does not change; the address phase ends at the first,
  // second or third hclk edge after hresetn rises
  task automatic first_writes_after_fabric_reset();
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 0;
    wait_cycles(100);
    for (int round = 0; round < 6; round++) begin
      fabric_reset(4);
      wait_hcycles(round % 3);
      write_ctrl_at_once(!bypass, round % 3 + 1, 0, "fabric reset alone");
      wait_cycles(40);
    end
    drain("first writes after fabric resets");
    set_bypass(1'b0);
    check_registers("after first writes after fabric resets");
  endtask

  // Both resets low together. With rst_n released three hclk edges ahead,
  // the first access completes. Released together, a core register gives
  // ERROR at the first edge, either outcome at the second and OKAY from the
  // third, while ID answers at once.
  task automatic both_resets_low(input int core_lead);
    #(hclk_period * 0.27);
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    repeat (6) @(posedge hclk);
    if (core_lead > 0) begin
      #(hclk_period * 0.4);
      rst_n = 1'b1;
      repeat (core_lead) @(posedge hclk);
    end else begin
      @(posedge hclk);
    end
    #(hclk_period * 0.05);
    hresetn = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic first_writes_after_both_resets();
    for (int round = 0; round < 3; round++) begin
      both_resets_low(3);
      wait_hcycles(round);
      write_ctrl_at_once(1'b1, round + 1, 0, "both resets, rst_n released first");
      wait_core_ready();
      set_bypass(1'b0);
    end
    for (int round = 0; round < 3; round++) begin
      both_resets_low(0);
      wait_hcycles(round);
      write_ctrl_at_once(1'b1, round + 1, round == 0 ? 1 : (round == 1 ? -1 : 0), "both resets released together");
      wait_core_ready();
      set_bypass(1'b0);
    end
    both_resets_low(0);
    fabric_first_access(REG_ID, ID_VALUE, 1'b1);
    wait_core_ready();
    check_registers("after first writes after both resets");
  endtask

  // An access driven before the first hclk edge after hresetn rises, which
  // that edge takes; it must complete normally.
  task automatic fabric_first_access(input logic [7:0] address, input logic [31:0] expected, input bit exact);
    logic [31:0] data;
    bit error;
    ahb_immediate = 1'b1;
    ahb_read(address, data, error);
    ahb_immediate = 1'b0;
    if (error)
      fail($sformatf("first access after fabric reset to %h ended with ERROR", address));
    else if (exact && data != expected)
      fail($sformatf("first access after fabric reset to %h read %h, expected %h", address, data, expected));
  endtask

  // R9: CLEAR UNDER INVALIDATIONS

  task automatic test_clear();
    logic [31:0] data;
    bit error;
    load_address_lists();

    for (int round = 0; round < 4; round++) begin
      int uid_from, start;
      default_knobs();
      generate_program = 1'b0;
      commit_enable = 1'b0;
      uid_from = uid_next;
      for (int k = 0; k < 24; k++)
        dispatch_load(rng_test, pool_base + 44'(k * 64 + round * 8), 1'b1, 0, 0, k % 2 == 0);
      wait_written_back(uid_from);

      // Start a clear, then an invalidation in every cycle, some of them to
      // the loads' lines with changed data
      expect_write_ok(REG_CTRL, 32'h2, "CTRL.CLEAR");
      count_clear++;
      ahb_read(REG_STATUS, data, error);
      if (error || !data[0])
        fail($sformatf("STATUS %h does not show the clear just started", data));
      ahb_read(REG_CTRL, data, error);
      if (error || data[1:0] != 2'b00)
        fail($sformatf("CTRL reads %h after a CLEAR write", data));
      start = cycle + 2;
      for (int k = 0; k < 400; k++) begin
        if (k % 16 < 12 && k / 16 < 24)
          script_invalidation(start + k, pool_base + 44'((k / 16) * 64 + round * 8), k % 16 == 3);
        else
          script_invalidation(start + k, pool_base + 44'(k * 4096), 1'b0);
      end
      wait_cycles(60);
      commit_enable = 1'b1;
      wait_cycles(400);
      drain("R9 round");
      poll_clear_done();
    end
    check_registers("after R9");

    // Clears started by ssn_now crossing a multiple of 2^13, in traffic
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 50;
    inv_percent = 20;
    jump_percent = 5;
    jump_max = 700;
    wait_cycles(5000);
    drain("crossing clears");
    poll_clear_done();

    clear_end_rounds(1, 1'b0, 6);
    clear_end_rounds(0, 1'b1, 6);
    check_registers("end of filters test");
  endtask

  // Store commits to one SSBF bank keep its queue busy from before a clear
  // starts until after it ends, so that the bank's walk takes a forced word
  // every eight cycles and ends 1,024 cycles after its last start. With a
  // restart, the ssn_now crossing that restarts the walk falls at another
  // point of that eight-cycle step each round. A STATUS read per round is
  // aimed at the last busy cycle or the one before, because the read's
  // sample can only be placed to within a cycle.
  task automatic clear_end_rounds(input int bank, input bit restart, input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int last_busy, target;
      longint newest;
      logic [31:0] data;
      bit error;
      default_knobs();
      generate_program = 1'b0;
      drain("before a clear end round");
      poll_clear_done();

      address_list.delete();
      for (int k = 0; k < 64; k++)
        address_list.push_back(address_in_ssbf_slot({9'(k * 5 + 1), 1'(bank)}));
      address_list_next = 0;
      address_mode = 3;
      store_percent = 100;
      newest = ssn_now > ssn_dispatch ? ssn_now : ssn_dispatch;
      ssn_dispatch = (((newest >> 13) + 1) << 13) - 9;
      generate_program = 1'b1;
      if (restart) begin
        wait_cycles(100 + 9 * round);
        ssn_dispatch += 8192;
      end

      last_busy = -1;
      while (last_busy < 0) begin
        wait_cycles(1);
        if (clear_walks.size() == 1 && clear_walks[0].ssbf_word[bank] >= 124)
          last_busy = cycle + 7 - clear_walks[0].ssbf_idle[bank] + 8 * (127 - clear_walks[0].ssbf_word[bank]);
      end
      target = last_busy - (restart ? 1 : round % 2);
      while (read_sample_forecast() < target)
        wait_cycles(1);
      if ($test$plusargs("debug"))
        $display("BENCH clear end round %0d: last busy %0d, read aimed at %0d", round, last_busy,
                 read_sample_forecast());
      ahb_read(REG_STATUS, data, error);
    end
    drain("after the clear end rounds");
    poll_clear_done();
  endtask

  task automatic poll_clear_done();
    logic [31:0] data;
    bit error;
    for (int k = 0; k < 200; k++) begin
      ahb_read(REG_STATUS, data, error);
      if (!error && !data[0])
        return;
      wait_cycles(20);
    end
    fail("clear still busy 4000 cycles after traffic stopped");
  endtask

  // REGISTERS

  logic [43:0] register_map [14];

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    logic [7:0] offsets [14] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C,
                                 8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34};

    // Reset values from the reference model's register map
    $readmemh("tests/cases/registers.hex", register_map);
    foreach (register_map[i]) begin
      logic [7:0] offset;
      logic [31:0] reset_value;
      offset = register_map[i][43:36];
      reset_value = register_map[i][35:4];
      expect_read(offset, reset_value, register_map[i][3:0] == 4'd2 ? 32'h001F_FF01 : 32'hFFFF_FFFF,
                  $sformatf("reset value of %h", offset));
    end
    check_registers("after power-on reset");

    // ID without wait states
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    if (ahb_waits != 0)
      fail($sformatf("ID read took %0d wait states", ahb_waits));

    // CTRL bits
    expect_write_ok(REG_CTRL, 32'hFFFF_FFFD, "CTRL");
    expect_read(REG_CTRL, 32'h1, 32'h3, "CTRL bypass set");
    bypass = 1'b1;
    expect_write_ok(REG_CTRL, 32'h0, "CTRL");
    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL cleared");
    bypass = 1'b0;

    // Counters in traffic, then exact
    generate_program = 1'b1;
    flag_percent = 50;
    inv_percent = 20;
    lp2_percent = 60;
    run_reading_registers(2500);
    drain("register traffic");
    check_registers("after traffic");
    for (int i = 4; i < 14; i++) begin
      expect_write_ok(offsets[i], 32'h0, "counter write");
      expect_read(offsets[i], 32'h0, 32'hFFFF_FFFF, "counter after write");
    end
    count_alloc = 0;
    count_retire = 0;
    count_check_low = 0;
    count_check_high = 0;
    count_held = 0;
    count_reexec = 0;
    count_mismatch = 0;
    count_vflush = 0;
    count_clear = 0;
    count_clear_extra = 0;
    count_writeback = 0;
    count_urgent = 0;
    generate_program = 1'b1;
    wait_cycles(1000);
    drain("traffic after counter writes");
    check_registers("counting again");

    // Writes to ID, STATUS and SSN complete and change nothing
    expect_write_ok(REG_ID, 32'h0, "ID write");
    expect_write_ok(REG_STATUS, 32'hFFFF_FFFF, "STATUS write");
    expect_write_ok(REG_SSN, 32'hFFFF_FFFF, "SSN write");
    check_registers("after writes to read-only registers");

    // Accesses that must end with a two-cycle ERROR
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b0, REG_ID, '0, 3'(size), HTRANS_NONSEQ, data, error);
      if (!error)
        fail($sformatf("read with hsize %0d completed OKAY", size));
      ahb_access(1'b1, REG_CTRL, 32'h1, 3'(size), HTRANS_NONSEQ, data, error);
      if (!error)
        fail($sformatf("write with hsize %0d completed OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1'b0, 8'(offset), '0, 3'b010, HTRANS_NONSEQ, data, error);
      if (!error)
        fail($sformatf("unaligned read at %h completed OKAY", offset));
      ahb_access(1'b1, 8'(4 + offset), 32'h1, 3'b010, HTRANS_NONSEQ, data, error);
      if (!error)
        fail($sformatf("unaligned write at %h completed OKAY", 4 + offset));
    end
    for (int offset = 'h38; offset < 'h100; offset += 4) begin
      ahb_access(1'b0, 8'(offset), '0, 3'b010, HTRANS_NONSEQ, data, error);
      if (!error)
        fail($sformatf("read of unmapped offset %h completed OKAY", offset));
      if (offset % 32 == 24) begin
        ahb_access(1'b1, 8'(offset), 32'hFFFF_FFFF, 3'b010, HTRANS_NONSEQ, data, error);
        if (!error)
          fail($sformatf("write of unmapped offset %h completed OKAY", offset));
      end
    end
    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL after refused writes");

    // IDLE and BUSY transfers get a zero-wait OKAY
    for (int k = 0; k < 4; k++) begin
      ahb_access(k[0], offsets[k * 3], 32'h1, 3'b010, k < 2 ? HTRANS_IDLE : HTRANS_BUSY, data, error);
      if (error || ahb_waits != 0)
        fail($sformatf("%s transfer got error %0d after %0d wait states", k < 2 ? "IDLE" : "BUSY", error, ahb_waits));
    end
    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL after IDLE and BUSY writes");

    // Every register once more, back to back
    foreach (offsets[i]) begin
      ahb_read(offsets[i], data, error);
      if (error)
        fail($sformatf("register %h read ended with ERROR", offsets[i]));
    end
    check_registers("end of registers test");
  endtask

  // WORKLOAD

  task automatic measure_rounds(input int rounds, input int fill_cycles, input int drain_cycles);
    for (int round = 0; round < rounds; round++) begin
      commit_enable = 1'b0;
      wait_cycles(fill_cycles);
      commit_enable = 1'b1;
      wait_cycles(drain_cycles);
    end
  endtask

  task automatic test_workload();
    real writeback_rate, writeback_rate_random, commit_rate, check_rate, check_rate_random;
    real reexec_rate;
    int start_cycle;
    start_cycle = cycle;
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // Write-back: three offered each cycle, near-order
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 0;
    store_percent = 0;
    address_mode = 1;
    clear_statistics();
    measuring = 1'b1;
    run_reading_registers(3000);
    measuring = 1'b0;
    writeback_rate = real'(stat_wb_full_taken) / real'(stat_wb_full_cycles);
    drain("write-back phase");

    // Write-back in random order
    wb_order = 1;
    generate_program = 1'b1;
    clear_statistics();
    measuring = 1'b1;
    wait_cycles(2000);
    measuring = 1'b0;
    writeback_rate_random = real'(stat_wb_full_taken) / real'(stat_wb_full_cycles);
    drain("random write-back phase");

    // Commit: three offered each cycle, a quarter flagged, random addresses
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 25;
    store_percent = 0;
    address_mode = 2;
    clear_statistics();
    measuring = 1'b1;
    measure_rounds(10, 90, 70);
    drain("commit phase");
    measuring = 1'b0;
    commit_rate = real'(stat_released_full) / real'(stat_commit_full_cycles);

    // Checks: every load flagged, sequential stream
    flag_percent = 100;
    address_mode = 1;
    generate_program = 1'b1;
    clear_statistics();
    measuring = 1'b1;
    measure_rounds(10, 90, 70);
    drain("check phase");
    measuring = 1'b0;
    check_rate = real'(stat_checked_full) / real'(stat_commit_full_cycles);

    // Checks at random addresses
    address_mode = 2;
    generate_program = 1'b1;
    clear_statistics();
    measuring = 1'b1;
    measure_rounds(6, 90, 70);
    drain("random check phase");
    measuring = 1'b0;
    check_rate_random = real'(stat_checked_full) / real'(stat_commit_full_cycles);

    // Re-execution: every flagged load hit by an invalidation, load pipe 2 idle
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 100;
    store_percent = 0;
    address_mode = 1;
    inv_follow = 1'b1;
    inv_modify_percent = 0;
    lp2_percent = 0;

    // The cache answers at a fixed latency here, as a pipelined hit does.
    // With a random latency two answers fall due in one cycle and the cache
    // port, not the block, leaves the next cycle without a result.
    response_min = 4;
    response_max = 4;
    clear_statistics();
    measuring = 1'b1;
    wait_cycles(2500);
    measuring = 1'b0;
    reexec_rate = real'(stat_reexec_results) / real'(stat_last_result - stat_first_result + 1);
    $display("BENCH re-execution phase: %0d results in %0d cycles, %0d cache reads, %0d cycles with commit requests refused, %0d flush verdicts",
             stat_reexec_results, stat_last_result - stat_first_result + 1, stat_reads, stat_commit_blocked, count_vflush);
    drain("re-execution phase");

    // Mismatches and flushes, with load pipe 2 busy
    inv_modify_percent = 25;
    lp2_percent = 40;
    generate_program = 1'b1;
    measuring = 1'b1;
    wait_cycles(1500);
    measuring = 1'b0;
    drain("flush phase");
    if (count_mismatch == 0)
      fail("workload made no re-execution mismatch, so flush_latency is not measured");

    // Mixed traffic for the power window
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 25;
    inv_percent = 10;
    lp2_percent = 30;
    run_reading_registers(2000);
    drain("mixed phase");
    check_registers("end of workload");

    $display("FIGURE writeback_rate %0.3f", writeback_rate);
    $display("FIGURE writeback_rate_random %0.3f", writeback_rate_random);
    $display("FIGURE commit_rate %0.3f", commit_rate);
    $display("FIGURE check_rate %0.3f", check_rate);
    $display("FIGURE check_rate_random %0.3f", check_rate_random);
    $display("FIGURE reexec_rate %0.3f", reexec_rate);
    $display("FIGURE writeback_peak %0d", peak_writeback);
    $display("FIGURE commit_peak %0d", peak_commit);
    $display("FIGURE verdict_latency %0d", worst_verdict_latency);
    $display("FIGURE flush_latency %0d", worst_flush_latency);
    $display("FIGURE cycles %0d", cycle - start_cycle);
  endtask

  // ADDRESSES IN CHOSEN FILTER SLOTS

  int address_salt = 1;

  function automatic logic [43:0] address_in_ssbf_slot(logic [9:0] slot);
    logic [40:0] a;
    a = {1'b0, 10'(address_salt * 37 + 5), 10'(address_salt * 11 + 3), 10'(address_salt), 10'd0};
    a[9:0] = slot ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {9'b0, a[40]};
    address_salt++;
    return {a, 3'b000};
  endfunction

  function automatic logic [43:0] address_in_invf_slot(logic [7:0] slot);
    logic [37:0] b;
    b = {6'd0, 8'(address_salt * 29 + 7), 8'(address_salt * 13 + 1), 8'(address_salt >> 8), 8'(address_salt), 8'd0};
    b[7:0] = slot ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b0, b[37:32]};
    address_salt++;
    return {b, 6'd0};
  endfunction

  // The store writes the upper half of a doubleword and the load reads the lower
  // half, so the load is hit in its SSBF slot but its re-execution matches.
  function automatic void dispatch_upper_store(logic [43:0] paddr);
    dispatch_store(rng_test, paddr, 1'b1, 0);
    store_queue[$].mask = 8'hF0;
  endfunction

  function automatic void dispatch_lower_load(logic [43:0] paddr, bit flagged, int rule);
    dispatch_load(rng_test, paddr, flagged, rule, 0, 1'b1);
    dispatch_queue[$].mask = 8'h0F;
  endfunction

  // Older stores held back until the younger flagged loads are written back,
  // then committed two per cycle with the loads requested behind them
  task automatic stores_then_loads(input logic [43:0] targets [$], input int rule, input bit reverse);
    int uid_from;
    stc_enable = 1'b0;
    foreach (targets[k])
      dispatch_upper_store(targets[k]);
    uid_from = uid_next;
    foreach (targets[k])
      dispatch_lower_load(targets[reverse ? targets.size() - 1 - k : k], 1'b1, rule);
    wait_written_back(uid_from);
    stc_enable = 1'b1;
    wait_cycles(40);
  endtask

  // ENTRIES, SSBF QUEUES AND WRITE BUFFERS

  task automatic test_banks();
    logic [43:0] targets [$];
    default_knobs();
    generate_program = 1'b0;
    garbage_percent = 30;

    // Every entry in both SSBF banks, each load hit by an older store
    for (int pass = 0; pass < 2; pass++)
      for (int batch = 0; batch < 11; batch++) begin
        targets.delete();
        for (int k = 0; k < 12; k++)
          targets.push_back(address_in_ssbf_slot({9'(rng_test.below(512)), 1'((k + pass) % 2)}));
        stores_then_loads(targets, 0, 1'b0);
      end
    drain("entry sweep");

    // Bursts into one SSBF bank queue, with a load behind every store of the
    // burst, so that each queue position holds a store that a check must see
    for (int bank = 0; bank < 2; bank++)
      for (int round = 0; round < 24; round++) begin
        targets.delete();
        for (int k = 0; k < 3 + round % 6; k++)
          targets.push_back(address_in_ssbf_slot({9'(rng_test.below(512)), 1'(bank)}));
        stores_then_loads(targets, round % 3 == 2 ? 1 : 0, 1'b1);
      end
    drain("SSBF queue bursts");
    check_registers("after SSBF queue bursts");

    // Squashes just past loads that wait in the bank 0 write buffer; every
    // load left is then re-executed, which reads back its value and address
    for (int round = 0; round < 16; round++) begin
      default_knobs();
      generate_program = 1'b1;
      flag_percent = 100;
      store_percent = 0;
      commit_enable = 1'b0;
      wb_order = 3;
      wb_delay = 6 + round % 4;
      squash_near_percent = 20;
      garbage_percent = 50;
      wait_cycles(40 + 7 * round);
      squash_near_percent = 0;
      generate_program = 1'b0;
      wait_cycles(20);
      drain_with_bypass();
    end
    far_squash_rounds(8);
    late_writeback_rounds(24);
    check_registers("end of banks test");
  endtask

  // A squash removes load A whose write-back the block took in the cycle
  // before, or a cycle or two earlier in a cycle of three write-backs to one
  // value bank, or whose write-back waits for ready. Load B then takes A's
  // entry, and B's commit must show nothing of A: with FILTER_BYPASS set, a
  // flagged B is held and its re-execution reads B's block and compares B's
  // value, and an unflagged B retires. A and B differ in flag, address and
  // mask.
  task automatic late_writeback_rounds(input int rounds);
    int taken_rounds, waiting_rounds;
    taken_rounds = 0;
    waiting_rounds = 0;
    for (int round = 0; round < rounds; round++) begin
      bit group_flagged;
      int uid_after, start, guard, entry;
      default_knobs();
      generate_program = 1'b0;
      set_bypass(1'b1);
      commit_enable = 1'b0;
      wb_idle_percent = 100;
      wb_order = 3;
      garbage_percent = 50;
      group_flagged = round % 2;
      for (int k = 0; k < 24; k++)
        dispatch_load(rng_test, pool_base + 44'((round * 24 + k) * 8 + 196608), group_flagged, 0, 0, 1'b0);
      guard = 0;
      while (dispatch_queue.size() > 0 && guard < 100) begin
        wait_cycles(1);
        guard++;
      end
      wait_cycles(3);

      squash_watch_entry = -1;
      squash_watch_mode = round < rounds - 6 ? 1 : 2;
      squash_watch_pipe = round % 3;
      squash_watch_delay = (round / 3) % 3;
      squash_watch_skip = round % 4;
      wb_idle_percent = 0;
      start = cycle;
      while (squash_watch_entry < 0 && cycle - start < 100)
        wait_cycles(1);
      squash_watch_mode = 0;
      entry = squash_watch_entry;
      if (entry >= 0) begin
        while (squash_taken_cycle < start && cycle - start < 120)
          wait_cycles(1);
        if (e_live[entry])
          fail($sformatf("late write-back round %0d: planned squash of entry %0d was not made", round, entry));
        if (round < rounds - 6)
          taken_rounds++;
        else
          waiting_rounds++;
        uid_after = uid_next;
        dispatch_load(rng_test, pool_base + 44'(round * 64 + 262144), !group_flagged, 0, 0, round % 3 == 0);
        dispatch_load(rng_test, pool_base + 44'(round * 64 + 262152), !group_flagged, 0, 0, 1'b0);
        wait_written_back(uid_after);
        if (e_uid[entry] != uid_after)
          fail($sformatf("late write-back round %0d: load B is not in entry %0d", round, entry));
      end
      commit_enable = 1'b1;
      drain("late write-back round");
      set_bypass(1'b0);
    end
    $display("BENCH late write-back rounds: %0d with A taken before the squash, %0d with A waiting for ready",
             taken_rounds, waiting_rounds);
    default_knobs();
  endtask

  // A full queue whose youngest load is squashed while older even entries wait
  // in the bank 0 write buffer. The oldest entry's index has bit 2 set. Every
  // load left is then re-executed one per request, which reads back its value
  // and address.
  task automatic far_squash_rounds(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int pad, guard;
      default_knobs();
      pad = (12 + round % 4 - tail_index % 8) % 8;
      for (int k = 0; k < pad; k++)
        dispatch_load(rng_test, pool_base + 44'(k * 8), 1'b0, 0, 0, 1'b0);
      drain("far squash padding");

      commit_enable = 1'b0;
      wb_idle_percent = 100;
      wb_order = 3;
      for (int k = 0; k < LQ_DEPTH - 3; k++)
        dispatch_load(rng_test, pool_base + 44'((round * LQ_DEPTH + k) * 8 + 65536), 1'b1, 0, 0, 1'b0);
      guard = 0;
      while (dispatch_queue.size() > 0 && guard < 200) begin
        wait_cycles(1);
        guard++;
      end
      if (dispatch_queue.size() > 0)
        fail("far squash round: queue did not fill");

      wb_idle_percent = 0;
      wait_cycles(10 + 3 * round);
      squash_script_entry = (head_index + LQ_DEPTH - 4) % LQ_DEPTH;
      squash_script_cycle = cycle + 2;
      wait_cycles(4);
      commit_lanes_max = 1;
      drain_with_bypass();
    end
    default_knobs();
  endtask

  // STAMP WINDOW, CLEARS AND THE SEND ORDER

  // Filter stamps up to 2^15 - 1 newer than the load's own stamp, the far edge
  // of the compare window, with every value of the low five stamp bits. The
  // younger load that moves ssn_now there is allocated in a later cycle, since
  // one allocation cycle never advances the stamp by 2^15 or more.
  task automatic stamp_window_rounds(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int uid_from;
      longint stamp, distance;
      logic [43:0] target;
      target = address_in_ssbf_slot(10'(rng_test.below(1024)));
      distance = 32767 - round % 16;
      stc_enable = 1'b0;
      uid_from = uid_next;
      if (round % 4 >= 2)
        dispatch_load(rng_test, pool_base, 1'b0, 0, 0, 1'b0);
      while ((ssn_dispatch + 1) % 32 != (16 + round) % 32)
        ssn_dispatch++;
      stamp = ssn_dispatch + 1;
      if (round % 2 == 0)
        dispatch_upper_store(target);
      else
        dispatch_store(rng_test, pool_base + 44'(round * 64), 1'b1, 0);
      dispatch_lower_load(target, 1'b1, 0);
      wait_written_back(uid_from);
      ssn_dispatch = stamp + distance - 2;
      dispatch_store(rng_test, pool_base + 44'(round * 64 + 4096), 1'b1, 0);
      dispatch_load(rng_test, pool_base + 44'(round * 64 + 8192), 1'b0, 0, 0, 1'b0);
      wait_written_back(uid_from);
      wait_cycles(6);
      if (round % 2 == 1)
        script_invalidation(cycle + 1, target, 1'b0);
      wait_cycles(4);
      stc_enable = 1'b1;
      wait_cycles(60);
      drain("stamp window edge");
    end
  endtask

  task automatic test_edges();
    // Before the window rounds, while ssn_now is still below 2^15
    test_reset_clear();

    default_knobs();
    generate_program = 1'b0;
    stamp_window_rounds(32);
    poll_clear_done();
    check_registers("after the stamp window edge");

    test_clear_under_stores();
    test_send_order_purge();
    check_registers("end of edges test");
  endtask

  // Stamps in every invalidation-filter slot, then a core reset, whose clear
  // must leave zero in every word
  task automatic test_reset_clear();
    int start;
    default_knobs();
    generate_program = 1'b1;
    flag_percent = 0;
    jump_percent = 30;
    jump_max = 200;
    while (ssn_now < 3000)
      wait_cycles(50);
    drain("before the filled filter");
    for (int slot = 0; slot < 256; slot++)
      script_invalidation(cycle + 2 + slot, address_in_invf_slot(8'(slot)), 1'b0);
    wait_cycles(270);
    core_reset(9);
    wait_core_ready();
    check_registers("after core reset with full filters");

    // One flagged load at a time to every invalidation-filter slot
    commit_lanes_max = 1;
    commit_spacing = 5;
    for (int slot = 0; slot < 256; slot++)
      dispatch_load(rng_test, address_in_invf_slot(8'(slot)) + 44'(8 * (slot % 8)), 1'b1, 0, 0, 1'b0);
    start = cycle;
    while (!quiet() && cycle - start < 3000)
      wait_cycles(10);
    commit_lanes_max = 3;
    commit_spacing = 0;
    drain("lone loads after the reset clear");
  endtask

  // A clear while store commits keep one SSBF bank's write queue busy in every
  // cycle must still end within 1,024 cycles
  task automatic test_clear_under_stores();
    logic [31:0] data;
    bit error;
    int start, started;
    for (int bank = 0; bank < 2; bank++) begin
      default_knobs();
      address_list.delete();
      for (int k = 0; k < 64; k++)
        address_list.push_back(address_in_ssbf_slot({9'(k * 7), 1'(bank)}));
      address_list_next = 0;
      address_mode = 3;
      generate_program = 1'b1;
      store_percent = 100;
      wait_cycles(60);
      expect_write_ok(REG_CTRL, 32'h2, "CTRL.CLEAR under stores");
      count_clear++;
      clear_since_reset = 1'b1;
      start = cycle;
      do begin
        started = cycle;
        ahb_read(REG_STATUS, data, error);
        if (error)
          fail("STATUS read under stores ended with ERROR");
        if (data[0] && started - start > 1024 + 16) begin
          fail($sformatf("clear under store commits to SSBF bank %0d still busy %0d cycles after its start",
                         bank, started - start));
          break;
        end
      end while (data[0]);
      generate_program = 1'b0;
      drain("stores during a clear");
    end
  endtask

  // Held loads removed behind a head that waits for its older store must not
  // hold up a new held load once that head has been sent
  task automatic test_send_order_purge();
    default_knobs();
    generate_program = 1'b0;
    set_bypass(1'b1);
    for (int round = 0; round < 12; round++) begin
      int uid_from, second;
      stc_enable = 1'b0;
      dispatch_store(rng_test, pool_base + 44'(round * 8 + 65536), 1'b1, 0);
      uid_from = uid_next;
      for (int k = 0; k < 14 + round % 3; k++)
        dispatch_load(rng_test, pool_base + 44'((round * 16 + k) * 8), 1'b1, 2, 0, 1'b0);
      wait_written_back(uid_from);
      wait_cycles(12);
      second = -1;
      foreach (held_queue[i])
        if (held_queue[i].uid == uid_from + 1)
          second = held_queue[i].entry;
      if (second < 0) begin
        fail("second directed load was never held");
        drain("send order purge");
        continue;
      end
      squash_script_entry = second;
      squash_script_cycle = cycle + 2;
      wait_cycles(6);
      uid_from = uid_next;
      for (int k = 0; k < 4; k++)
        dispatch_load(rng_test, pool_base + 44'((round * 16 + k) * 8 + 16384), 1'b1, 0, 0, 1'b0);
      wait_written_back(uid_from);
      wait_cycles(4);

      // The new loads are requested from zero to five cycles after the store
      for (int position_index = 0; position_index < live_count; position_index++) begin
        int entry;
        entry = (head_index + position_index) % LQ_DEPTH;
        if (e_uid[entry] >= uid_from)
          e_not_before[entry] = cycle + 2 + round % 6;
      end
      stc_enable = 1'b1;
      wait_cycles(60);
      drain("send order purge");
    end
    set_bypass(1'b0);
  endtask

  // SQUASHES AND THE CHECK POINTER, THE CACHE PORT AND STATUS

  task automatic squash_tests_after_reset();
    core_reset(9);
    wait_core_ready();
    test_squash_full();
    core_reset(9);
    wait_core_ready();
    test_squash_port();
    core_reset(9);
    wait_core_ready();
    test_squash_status();
  endtask

  // Unflagged loads pass through the queue until its tail is at the entry
  task automatic place_tail(input int entry);
    int pad;
    drain("before placing the tail");
    pad = (entry - tail_index + LQ_DEPTH) % LQ_DEPTH;
    for (int k = 0; k < pad; k++)
      dispatch_load(rng_test, pool_base + 44'(k * 8), 1'b0, 0, 0, 1'b0);
    drain("placing the tail");
  endtask

  // The first two rounds are those of the report, with the squashed entry
  // above and below the oldest. The sweep then squashes every position but
  // the oldest, from wherever the tail stands.
  task automatic test_squash_full();
    default_knobs();
    generate_program = 1'b0;
    set_bypass(1'b1);
    full_squash_round(20, 45, 1'b1, 600);
    full_squash_round(100, 60, 1'b1, 600);
    for (int offset = 1; offset < LQ_DEPTH; offset++)
      full_squash_round(-1, offset, offset % 2 == 1, 120);
    set_bypass(1'b0);
    default_knobs();
    check_registers("end of squash full test");
  endtask

  // Every entry is allocated in groups of four and requested three at a time.
  // The oldest load is flagged and held, and its cache response comes back
  // late, so no load is released. With every load requested, a squash
  // removes the load at the offset from the oldest. Three unflagged loads
  // then take the squashed entry and the two after it, and the request of
  // all three must name them.
  task automatic full_squash_round(input int oldest, input int offset, input bit squashed_flagged, input int latency);
    int uid_from, uid_after, entry, squash_at, requested, guard;
    if (oldest >= 0)
      place_tail(oldest);
    else
      drain("before a full squash round");
    oldest = tail_index;
    entry = (oldest + offset) % LQ_DEPTH;
    response_min = latency;
    response_max = latency;
    commit_enable = 1'b0;
    alloc_whole_groups = 1'b1;
    uid_from = uid_next;
    for (int k = 0; k < LQ_DEPTH; k++)
      dispatch_load(rng_test, pool_base + 44'(k * 64 + 8 * (offset % 8) + 1048576), k == 0 || (k == offset && squashed_flagged),
                    0, 0, 1'b0);
    wait_written_back(uid_from);
    if (live_count != LQ_DEPTH)
      fail($sformatf("full squash round at offset %0d: the queue holds %0d loads", offset, live_count));

    // Every load requested and its verdict given
    commit_enable = 1'b1;
    requested = 0;
    for (guard = 0; guard < 200 && requested < LQ_DEPTH; guard++) begin
      wait_cycles(1);
      requested = 0;
      for (int k = 0; k < LQ_DEPTH; k++)
        requested += e_req_cycle[k] >= 0;
      if (verdict_queue.size() != 0)
        requested = 0;
    end
    wait_cycles(2);
    if (requested < LQ_DEPTH || head_index != oldest || live_count != LQ_DEPTH)
      fail($sformatf("full squash round at offset %0d: %0d loads requested, %0d live, oldest entry %0d, not a full queue",
                     offset, requested, live_count, head_index));

    squash_script_any = 1'b1;
    squash_script_entry = entry;
    squash_script_cycle = cycle + 2;
    squash_at = squash_script_cycle;
    while (cycle <= squash_at)
      wait_cycles(1);
    squash_script_any = 1'b0;
    if (squash_taken_cycle != squash_at)
      fail($sformatf("full squash round at offset %0d: planned squash of entry %0d in cycle %0d was not made",
                     offset, entry, squash_at));

    // Three loads allocated three cycles after the squash. Where the squash
    // leaves fewer than four entries free, they wait for the oldest load's
    // release.
    alloc_only_cycle = offset + 4 <= LQ_DEPTH ? squash_at + 3 : -1;
    uid_after = uid_next;
    for (int k = 0; k < 3; k++)
      dispatch_load(rng_test, pool_base + 44'(k * 64 + 1114112), 1'b0, 0, 0, 1'b0);
    for (guard = 0; guard < 40 + latency && !(e_uid[(entry + 2) % LQ_DEPTH] == uid_after + 2
                                              && e_req_cycle[(entry + 2) % LQ_DEPTH] >= 0 && verdict_queue.size() == 0);
         guard++)
      wait_cycles(1);
    for (int k = 0; k < 3; k++)
      if (e_uid[(entry + k) % LQ_DEPTH] != uid_after + k
          || e_req_cycle[(entry + k) % LQ_DEPTH] != e_req_cycle[entry] || e_outcome[(entry + k) % LQ_DEPTH] != RETIRE)
        fail($sformatf("full squash round at offset %0d: load %0d after the squash is not retired in entry %0d from one request of three",
                       offset, k, (entry + k) % LQ_DEPTH));
    alloc_only_cycle = -1;
    alloc_whole_groups = 1'b0;
    drain("full squash round");
    response_min = 2;
    response_max = 8;
  endtask

  // A cache read in this cycle must not be for a load that the squash in
  // cycle squash_at removed. With no live request queued the grant stays high.
  function automatic void check_removed_reads(int squash_at, int entries [$], logic [39:0] blocks [$], bit grant_high,
                                              string what);
    if (cycle <= squash_at)
      return;
    foreach (blocks[k])
      if (dc_rx_valid && dc_rx_paddr == blocks[k])
        fail($sformatf("%s: cache read of block %h for entry %0d in cycle %0d, removed by the squash in cycle %0d",
                       what, blocks[k], entries[k], cycle, squash_at));
    if (grant_high && !lp2_req_grant)
      fail($sformatf("%s: lp2_req_grant low in cycle %0d with no live request queued, squash in cycle %0d",
                     what, cycle, squash_at));
  endfunction

  bit head_read_grant = 1'b1;          // lp2_req_grant in the cycle of the head's read

  // FILTER_BYPASS for the port rounds, with the wait fixed at 16 cycles
  task automatic port_ctrl(input int wait_field, output int wait_in_use);
    set_bypass(1'b1);
    wait_in_use = 16;
  endtask

  task automatic test_squash_port();
    int wait_in_use, taken, reads, measured;
    default_knobs();
    generate_program = 1'b0;
    lp2_percent = 100;

    // The waiting head squashed with load pipe 2 idle in the next cycle
    port_ctrl(31, wait_in_use);
    taken = 0;
    for (int delay = 2; delay < 10; delay++) begin
      int verdict_at, read_at;
      port_round(12, delay, 1'b1, 1'b0, wait_in_use, verdict_at, read_at);
      if (read_at < 0 || read_at > verdict_at + delay)
        taken++;
    end
    $display("BENCH waiting head squashed before load pipe 2 goes idle: %0d of 8 rounds with the head still waiting", taken);
    if (taken < 6)
      fail("too few squashes of a waiting head before an idle cycle of load pipe 2");

    // The squash at the edge where the head would turn urgent, found from a
    // round without a squash. A load allocated at once after the squash
    // must then wait its full count.
    port_ctrl(22, wait_in_use);
    begin
      int verdict_at, read_at, edge_delay;
      port_round(16, -1, 1'b0, 1'b0, wait_in_use, verdict_at, read_at);
      edge_delay = read_at - 1 - verdict_at;
      $display("BENCH waiting head sent as urgent %0d cycles after its held verdict with a wait of %0d", read_at - verdict_at,
               wait_in_use);
      if (read_at < 0 || head_read_grant == 1'b1)
        fail("no urgent read of the waiting head in the round without a squash");
      for (int round = 0; round < 6; round++)
        port_round(16, edge_delay - round % 3, 1'b0, 1'b1, wait_in_use, verdict_at, read_at);
    end
    set_bypass(1'b0);
    default_knobs();
    check_registers("end of squash port test");
  endtask

  // Two flagged loads at entries first and first + 1 are allocated and
  // requested together and held, while load pipe 2 asks in every cycle, so
  // that the head waits. With delay zero or more the head is squashed that
  // many cycles after its held verdict, and load pipe 2 is idle in the next
  // cycle if quiet is set; with follow set a flagged load is allocated as
  // soon as the squash is taken. Without a squash the round finds the cycle
  // of the head's read.
  task automatic port_round(input int first, input int delay, input bit quiet, input bit follow, input int wait_in_use,
                            output int verdict_at, output int read_at);
    int uid_from, uid_follow, squash_at, follow_verdict, follow_read, guard;
    int entries [$];
    logic [39:0] blocks [$];
    string what;
    what = $sformatf("squash %0d cycles after the held verdict of entry %0d", delay, first);
    place_tail(first);
    commit_enable = 1'b0;
    alloc_whole_groups = 1'b1;
    uid_from = uid_next;
    for (int k = 0; k < 2; k++)
      dispatch_load(rng_test, pool_base + 44'((first * 2 + k) * 64 + 8 * (delay & 7) + 1179648), 1'b1, 0, 0, 1'b0);
    wait_written_back(uid_from);
    for (int k = 0; k < 2; k++) begin
      entries.push_back((first + k) % LQ_DEPTH);
      blocks.push_back(e_paddr[(first + k) % LQ_DEPTH][43:4]);
    end
    commit_enable = 1'b1;

    verdict_at = -1;
    for (guard = 0; guard < 40 && verdict_at < 0; guard++) begin
      foreach (held_queue[i])
        if (held_queue[i].uid == uid_from)
          verdict_at = held_queue[i].verdict_cycle;
      if (verdict_at < 0)
        wait_cycles(1);
    end
    if (verdict_at < 0) begin
      fail($sformatf("%s: the head was never held", what));
      drain("port round");
      return;
    end

    squash_at = -1;
    if (delay >= 0) begin
      squash_at = verdict_at + delay;
      if (squash_at <= cycle)
        squash_at = cycle + 1;
      squash_script_entry = first;
      squash_script_cycle = squash_at;
      if (quiet)
        lp2_quiet_cycle = squash_at + 1;
    end

    read_at = -1;
    uid_follow = -1;
    follow_verdict = -1;
    follow_read = -1;
    for (guard = 0; guard < 120; guard++) begin
      if (dc_rx_valid && dc_rx_paddr == blocks[0] && read_at < 0) begin
        read_at = cycle;
        head_read_grant = lp2_req_grant;
      end
      if (squash_at >= 0 && cycle == squash_at + 1 && squash_taken_cycle != squash_at)
        fail($sformatf("%s: planned squash in cycle %0d was not made", what, squash_at));
      if (squash_at >= 0)
        check_removed_reads(squash_at, entries, blocks, follow_verdict < 0, what);
      if (follow && squash_at >= 0 && cycle == squash_at + 1) begin
        uid_follow = uid_next;
        dispatch_load(rng_test, pool_base + 44'((first * 2 + 2) * 64 + 1179648), 1'b1, 0, 0, 1'b0);
      end
      if (uid_follow >= 0 && follow_verdict < 0)
        foreach (held_queue[i])
          if (held_queue[i].uid == uid_follow)
            follow_verdict = held_queue[i].verdict_cycle;
      if (follow_verdict >= 0 && follow_read < 0 && dc_rx_valid) begin
        follow_read = cycle;
        if (follow_read - follow_verdict < wait_in_use)
          fail($sformatf("%s: the next held load was sent as urgent %0d cycles after its held verdict, before a wait of %0d",
                         what, follow_read - follow_verdict, wait_in_use));
      end
      if (delay < 0 && read_at >= 0)
        break;
      wait_cycles(1);
    end
    if (follow && follow_read < 0)
      fail($sformatf("%s: the next held load was not sent", what));
    lp2_quiet_cycle = -1;
    alloc_whole_groups = 1'b0;
    drain("port round");
  endtask

  // Twelve loads in entries 27 to 38 and none other. A group of four on
  // alloc_valid meets the squash of entry 27 with alloc_ready high, so the
  // group is dropped and the queue is empty from the next cycle. One STATUS
  // read per round is aimed at a core cycle from ten before to five after
  // the cycle after the squash, and must read a count that the queue held
  // within the read's access window.
  task automatic test_squash_status();
    int landed = 0;
    default_knobs();
    generate_program = 1'b0;
    for (int round = 0; round < 32; round++)
      status_squash_round(round % 16 - 10, landed);
    $display("BENCH STATUS reads around a squash: %0d of 32 with the core-side access in the cycle after the squash", landed);
    if (landed == 0)
      fail("no STATUS read had its core-side access in the cycle after the squash");
    default_knobs();
    check_registers("end of squash status test");
  endtask

  task automatic status_squash_round(input int offset, inout int landed);
    int uid_from, squash_at, first, last;
    logic [31:0] data;
    bit error;
    string held;
    bit found;
    place_tail(27);
    commit_enable = 1'b0;
    alloc_whole_groups = 1'b1;
    uid_from = uid_next;
    for (int k = 0; k < 12; k++)
      dispatch_load(rng_test, pool_base + 44'(k * 64 + 1245184), 1'b0, 0, 0, 1'b0);
    wait_written_back(uid_from);
    if (live_count != 12 || head_index != 27)
      fail($sformatf("STATUS squash round: %0d loads from entry %0d, not 12 from entry 27", live_count, head_index));

    // The dropped group, the squash and the read, planned from the read's
    // own access cycle
    alloc_only_cycle = cycle + 1000;
    for (int k = 0; k < 4; k++)
      dispatch_load(rng_test, pool_base + 44'((k + 12) * 64 + 1245184), 1'b0, 0, 0, 1'b0);
    status_count_at.delete();
    status_watch = 1'b1;
    wait_cycles(2);
    squash_at = read_sample_forecast() - 1 - offset;
    if (squash_at < cycle + 1)
      squash_at = cycle + 1;
    alloc_only_cycle = squash_at;
    squash_script_entry = 27;
    squash_script_cycle = squash_at;
    status_squash_cycle = squash_at;
    status_group_seen = 1'b0;
    ahb_read(REG_STATUS, data, error);
    first = access_first_cycle();
    last = access_last_cycle();
    while (cycle <= last || cycle <= squash_at + 1)
      wait_cycles(1);
    status_watch = 1'b0;
    if ($test$plusargs("debug"))
      $display("BENCH STATUS round at offset %0d: squash planned %0d, taken %0d, group seen %0d, access window %0d to %0d, read %h",
               offset, squash_at, squash_taken_cycle, status_group_seen, first, last, data);

    if (squash_taken_cycle != squash_at || !status_group_seen)
      fail($sformatf("STATUS squash round: no squash with a group of four taken on alloc_valid in cycle %0d", squash_at));
    if (error) begin
      fail("STATUS read around a squash ended with ERROR");
    end else begin
      held = "";
      found = 1'b0;
      for (int c = first; c <= last; c++) begin
        if (!status_count_at.exists(c)) begin
          fail($sformatf("STATUS squash round: no count recorded for cycle %0d", c));
          break;
        end
        if (status_count_at[c] == int'(data[15:8]))
          found = 1'b1;
        held = {held, $sformatf(" %0d", status_count_at[c])};
      end
      if (!found)
        fail($sformatf("STATUS[15:8] reads %0d for a core-side access in cycles %0d to %0d, in which the queue held%s (squash in cycle %0d)",
                       data[15:8], first, last, held, squash_at));
    end
    if (first == squash_at + 1)
      landed++;
    alloc_only_cycle = -1;
    alloc_whole_groups = 1'b0;
    commit_enable = 1'b1;
    drain("STATUS squash round");
  endtask
