// ============================================================================
// cxlsa_tb_retry.svh  Retry answer, retry number and retry timer runs
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_recovery(input int limit, input string what);
    int n;
    n = 0;
    while (lnk_retrain !== 1'b1) begin
      wait_link(1);
      n++;
      if (n > limit)
        bench_fail($sformatf("%s: no Recovery within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_block_reqs(input int count, input int limit, input string what);
    int n;
    n = 0;
    while (block_reqs.size() < count) begin
      wait_link(1);
      n++;
      if (n > limit)
        bench_fail($sformatf("%s: %0d RETRY_REQ from the block within %0d cycles, %0d expected", what,
                             block_reqs.size(), limit, count));
    end
  endtask

  function automatic string req_list(input int first);
    string text;
    text = "";
    for (int i = first; i < block_reqs.size(); i++)
      text = {text, $sformatf(" (%0d,%0d)", block_reqs[i][7:0], block_reqs[i][9:8])};
    return text;
  endfunction

  // No retry number repeats in one series, the request at the exit included
  function automatic void check_series(input int first, input int last, input string what);
    for (int i = first; i <= last; i++)
      for (int j = i + 1; j <= last; j++)
        if (block_reqs[i] == block_reqs[j])
          bench_fail($sformatf("%s: the block repeated RETRY_REQ eseq %0d retry %0d in one series, requests as (eseq,retry):%s",
                               what, block_reqs[i][7:0], block_reqs[i][9:8], req_list(first)));
  endfunction

  // ==========================================================================
  // retry_answer_race: the answer reaches the block as the resend is chosen
  // ==========================================================================
  // The host's RETRY_ACK is held in the PCS and let go a set number of cycles
  // after the block's RETRY_REQ was taken at the pins. Stepping that delay by
  // one cycle moves the answer across the cycle in which the timer's resend
  // is chosen, so one step puts it at the receiver's R1 stage in that very
  // cycle. The emulator holds its answers, because a data group in the
  // block's transmitter would delay the request and move that cycle.
  localparam int RACE_TIMEOUT     = 40;
  localparam int RACE_FIRST_DELAY = 28;
  localparam int RACE_LAST_DELAY  = 48;

  task automatic run_retry_answer_race();
    int requests [int];
    int last_single;

    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0300 | RACE_TIMEOUT);
    emu.hold_answers = 1;
    wait_link(100);

    for (int delay = RACE_FIRST_DELAY; delay <= RACE_LAST_DELAY; delay++) begin
      int     first;
      longint taken;
      first       = block_reqs.size();
      rx_hold_ack = 1;
      queue_msgs(4, 3, 0);
      corrupt_rx(CAT_H, 1, "header flit toward the block");
      wait_block_reqs(first + 1, 100, "retry_answer_race");
      taken = block_req_cycles[first];

      // the block takes the answer at the edge delay cycles after its request
      while (link_cycle < taken + delay - 2)
        wait_link(1);
      if (!rx_stash)
        bench_fail($sformatf("retry_answer_race: the host's RETRY_ACK was not ready %0d cycles after the RETRY_REQ",
                             delay));
      rx_stall = 0;
      wait_link(200);

      requests[delay] = block_reqs.size() - first;
      if (requests[delay] < 1 || requests[delay] > 2)
        bench_fail($sformatf("retry_answer_race: answer %0d cycles after the RETRY_REQ, %0d requests:%s",
                             delay, requests[delay], req_list(first)));
      if (requests[delay] == 2 &&
          block_reqs[first + 1] != {2'(block_reqs[first][9:8] + 2'd1), block_reqs[first][7:0]})
        bench_fail($sformatf("retry_answer_race: the resend is not the next request of the series:%s",
                             req_list(first)));
    end

    // one request while the answer comes early enough, two from then on
    last_single = RACE_FIRST_DELAY - 1;
    while (last_single < RACE_LAST_DELAY && requests[last_single + 1] == 1)
      last_single++;
    for (int delay = last_single + 1; delay <= RACE_LAST_DELAY; delay++)
      if (requests[delay] != 2)
        bench_fail($sformatf("retry_answer_race: %0d requests for the answer %0d cycles after the RETRY_REQ, though 2 from %0d on",
                             requests[delay], delay, last_single + 1));
    if (last_single < RACE_FIRST_DELAY + 2 || last_single > RACE_LAST_DELAY - 3)
      bench_fail($sformatf("retry_answer_race: the resend starts with the answer %0d cycles after the RETRY_REQ, outside the sweep of %0d to %0d",
                           last_single + 1, RACE_FIRST_DELAY, RACE_LAST_DELAY));

    finish_run(20000);
    $display("retry_answer_race: answers taken %0d to %0d cycles after the RETRY_REQ end the wait, from %0d to %0d the resend goes out and only its own answer ends the wait, every message delivered once",
             RACE_FIRST_DELAY, last_single, last_single + 1, RACE_LAST_DELAY);
  endtask

  // ==========================================================================
  // retry_number_wrap: no answer to an earlier request ends a later wait
  // ==========================================================================
  // Case A: the block answers, and the PCS holds its RETRY_ACK at the pins
  // through the host's requests and into Recovery
  task automatic wrap_responder(input int exit_stall);
    int reqs;
    int withdrawn;
    int n;

    host.retry_timeout  = 24;
    serve_host_recovery = 0;
    reqs                = host.retry_reqs_sent;
    withdrawn           = held_acks_withdrawn;
    tx_hold_kind        = KIND_RETRY_ACK;
    tx_hold_cycles      = -1;
    tx_exit_stall       = exit_stall;
    corrupt_tx(CAT_H, 1, "header flit toward the host");

    n = 0;
    while (!host.retrain_wanted) begin
      wait_link(1);
      n++;
      if (n > 400)
        bench_fail("retry_number_wrap A: the host did not ask for Recovery");
    end
    if (!tx_stall_recovery)
      bench_fail("retry_number_wrap A: the block's RETRY_ACK was not held at the pins");
    if (host.retry_reqs_sent - reqs != 3)
      bench_fail($sformatf("retry_number_wrap A: the host sent %0d RETRY_REQ before asking for Recovery, 3 expected",
                           host.retry_reqs_sent - reqs));
    retrain(0, 10);
    wait_link(300);
    if (held_acks_withdrawn != withdrawn + 1)
      bench_fail("retry_number_wrap A: no RETRY_ACK was offered at the pins when lnk_retrain rose");

    host.retry_timeout  = 300;
    serve_host_recovery = 1;
    tx_exit_stall       = 0;
  endtask

  // Cases B and C: the block asks, and the host's first RETRY_ACK waits in
  // the PCS. It is let go once the block has sent five requests, or a set
  // number of cycles after the exit from Recovery.
  task automatic wrap_requester(input logic [31:0] link_ctrl, input int exit_delay, input string what);
    int first;
    int last;
    int n;

    cfg_write_reg(REG_LINK_CTRL, link_ctrl);
    wait_link(20);
    first               = block_reqs.size();
    recovery_on_request = 1;
    rx_hold_ack         = 1;
    corrupt_rx(CAT_H, 1, "header flit toward the block");

    n = 0;
    while (block_reqs.size() - first < 5 && lnk_retrain !== 1'b1) begin
      wait_link(1);
      n++;
      if (n > 400)
        bench_fail($sformatf("retry_number_wrap %s: neither five RETRY_REQ nor Recovery", what));
    end
    recovery_on_request = 0;
    if (!rx_stash)
      bench_fail($sformatf("retry_number_wrap %s: the host's RETRY_ACK is not held in the PCS", what));
    last = block_reqs.size() - 1;
    if (lnk_retrain === 1'b1) begin
      last = block_reqs.size();
      recovery(0, 10);
      wait_link(exit_delay);
    end
    rx_stall = 0;
    wait_link(400);
    if (block_reqs.size() <= last)
      bench_fail($sformatf("retry_number_wrap %s: no RETRY_REQ from the block at the exit from Recovery", what));
    check_series(first, last, {"retry_number_wrap ", what});
    $display("retry_number_wrap %s: requests as (eseq,retry):%s", what, req_list(first));
  endtask

  // +part=A, B, C or R runs one part alone
  task automatic run_retry_number_wrap();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "";

    emu.delay_max = 4;
    start_traffic(6, 40);
    wait_link(300);

    if (part == "" || part == "A") begin
      wrap_responder(0);
      wait_link(200);
      wrap_responder(2);
      wait_link(200);
      $display("retry_number_wrap A: the block's RETRY_ACK held at the pins into Recovery was withdrawn, the host's request at the exit answered afresh");
    end

    if (part == "" || part == "B") begin
      for (int delay = 2; delay <= 14; delay += 6) begin
        wrap_requester(32'h0000_0418, delay, "B");
        wait_link(200);
      end
      $display("retry_number_wrap B: with RETRY_LIMIT 4 written, the host's RETRY_ACK held across Recovery and let go 2 to 14 cycles after the exit did not end the wait");
    end

    if (part == "" || part == "C") begin
      wrap_requester(32'h0000_0518, 6, "C");
      wait_link(200);
      wrap_requester(32'h0000_0718, 6, "C");
      $display("retry_number_wrap C: with RETRY_LIMIT 5 and 7 written, the host's first RETRY_ACK held for the whole series did not end the wait");
    end
    finish_run(20000);

    if (part == "" || part == "R") begin
      for (int limit = 0; limit < 8; limit++) begin
        cfg_write_reg(REG_LINK_CTRL, (32'(limit) << 8) | 32'h80);
        cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, (32'(limit > 3 ? 3 : limit) << 8) | 32'h80,
                   $sformatf("LINK_CTRL with RETRY_LIMIT %0d written", limit));
      end
      link_reset(50);
      cfg_expect(REG_LINK_CTRL, 32'h0001_07FF, 32'h0000_0380, "LINK_CTRL after a link reset");
      $display("retry_number_wrap R: RETRY_LIMIT 4 to 7 read back as 3, LINK_CTRL 0x0000_0380 after a link reset");
    end
  endtask

  // ==========================================================================
  // retry_timer_send: the retry timer runs from the RETRY_REQ taken at the pins
  // ==========================================================================
  // The host sends nothing after its bad flit, so every request goes
  // unanswered, and the PCS enters Recovery in the cycle after
  // lnk_retrain_req rises. A stall holds the first request at the pins.
  task automatic timer_series(input int timeout, input int limit, input int stall, output int gap);
    int first;
    int count;
    int want;
    int rise;

    cfg_write_reg(REG_LINK_CTRL, (32'(limit) << 8) | 32'(timeout));
    wait_link(20);
    first               = block_reqs.size();
    retrain_req_rise    = -1;
    recovery_on_request = 1;
    rx_stall_on_error   = 1;
    if (stall > 0) begin
      tx_hold_kind   = KIND_RETRY_REQ;
      tx_hold_cycles = stall;
    end
    queue_msgs(2, 0, 0);
    corrupt_rx(CAT_H, 1, "header flit toward the block");
    wait_recovery(2000, "retry_timer_send");
    tx_hold_kind = -1;

    count = block_reqs.size() - first;
    want  = limit > 1 ? limit : 1;
    if (count != want)
      bench_fail($sformatf("retry_timer_send: %0d RETRY_REQ taken at the pins before Recovery, %0d expected (RETRY_TIMEOUT %0d, RETRY_LIMIT %0d, stall %0d)",
                           count, want, timeout, limit, stall));
    for (int i = first + 1; i < block_reqs.size(); i++)
      if (block_req_cycles[i] - block_req_cycles[i - 1] < timeout)
        bench_fail($sformatf("retry_timer_send: a RETRY_REQ taken %0d cycles after the one before, RETRY_TIMEOUT %0d",
                             block_req_cycles[i] - block_req_cycles[i - 1], timeout));
    if (retrain_req_rise < 0)
      bench_fail("retry_timer_send: Recovery without lnk_retrain_req");
    rise = count > 0 ? int'(retrain_req_rise - block_req_cycles[block_req_cycles.size() - 1]) : timeout;
    if (rise < timeout - 1 || rise > timeout + 1)
      bench_fail($sformatf("retry_timer_send: lnk_retrain_req rose %0d cycles after the last RETRY_REQ was taken at the pins, RETRY_TIMEOUT %0d (RETRY_LIMIT %0d, stall %0d)",
                           rise, timeout, limit, stall));
    gap = count > 1 ? int'(block_req_cycles[first + 1] - block_req_cycles[first]) : 0;
    check_series(first, block_reqs.size() - 1, "retry_timer_send");

    // the request at the exit gets the usual timeout, so it is answered
    recovery_on_request = 0;
    cfg_write_reg(REG_LINK_CTRL, 32'h0000_0380);
    recovery(0, 8);
    rx_stall = 0;
    wait_link(300);
    $display("retry_timer_send: RETRY_TIMEOUT %0d, RETRY_LIMIT %0d, stall %0d: %0d requests taken before Recovery%s, lnk_retrain_req %0d cycles after the last",
             timeout, limit, stall, count, count > 1 ? $sformatf(" %0d cycles apart", gap) : "", rise);
  endtask

  task automatic run_retry_timer_send();
    int gap;
    int gap_stalled;

    start_traffic(4, 40);
    wait_link(300);
    traffic_on = 0;
    wait_drained(20000, "retry_timer_send");

    for (int timeout = 1; timeout <= 2; timeout++)
      for (int limit = 0; limit <= 2; limit++)
        timer_series(timeout, limit, 0, gap);

    // a request held at the pins starts the timer only once taken
    timer_series(24, 2, 0, gap);
    timer_series(24, 2, 12, gap_stalled);
    if (gap_stalled < gap - 1 || gap_stalled > gap + 1)
      bench_fail($sformatf("retry_timer_send: the resend came %0d cycles after a RETRY_REQ held 12 cycles at the pins, %0d after one taken at once",
                           gap_stalled, gap));
    timer_series(24, 3, 5, gap);
    finish_run(20000);
    $display("retry_timer_send: every RETRY_REQ of a series taken before Recovery, lnk_retrain_req within one cycle of RETRY_TIMEOUT after the last, the timer standing still while a request waits at the pins");
  endtask
