// Result sink and checker

module gme_result_monitor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  longint       cycle,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [255:0] res_data
);
  import gme_tb_pkg::*;

  // behaviour
  int ready_percent = 100;
  int long_low_percent = 0;
  int rejected_hold = 0;
  int long_low_shortest = 200;
  int long_low_longest = 2000;
  bit hold_low = 0;
  int unsigned random_state = 32'h3456_789A;

  // With a sweep span, each result waits one cycle longer than the one before it, from 0 to span - 1 cycles,
  // so that some take falls in the cycle in which the next result enters the queue
  int sweep_span = 0;
  int sweep_delay = 0;
  int taken_delay = 0;
  int sweep_follows = 0;
  int sweep_first_follow = -1;

  logic [255:0] expected [$];
  logic [255:0] taken [$];
  bit record = 0;
  bit quiet = 0;

  // counters
  int results_taken = 0;
  int matched = 0;
  int back_to_back = 0;
  int wait_cycles = 0;
  int wait_run = 0;
  int longest_wait = 0;
  int long_lows = 0;
  int rejected_holds = 0;
  int long_low_left = 0;
  longint first_take = -1;
  longint last_take = -1;

  function automatic bit chance(int percent);
    random_state = scramble(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    random_state = scramble(random_state);
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic void expect_result(logic [255:0] result);
    expected.push_back(result);
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  // forget expected results at a core reset, which drops them in the design
  always @(negedge core_rst_n) expected.delete();

  // take the first result in the first cycle after release
  always @(posedge core_rst_n) res_ready <= !hold_low && ready_percent >= 100;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_ready <= 1'b0;
      long_low_left = 0;
      wait_run = 0;
    end else begin
      // note a result offered right after a take during the sweep
      if (sweep_span > 0 && res_valid && last_take == cycle - 1 && taken_delay > 0) begin
        sweep_follows++;
        if (sweep_first_follow < 0 || taken_delay < sweep_first_follow) sweep_first_follow = taken_delay;
      end

      if (res_valid && res_ready) begin
        if (last_take == cycle - 1) back_to_back++;
        if (first_take < 0) first_take = cycle;
        last_take = cycle;
        results_taken++;
        if (record) taken.push_back(res_data);
        if (expected.size() == 0) begin
          fail({"result with none expected: ", describe_result(res_data)});
        end else begin
          if (res_data !== expected[0])
            fail($sformatf("result %0d differs:%s\n  expected %s\n  got      %s", results_taken,
                           result_difference(expected[0], res_data), describe_result(expected[0]), describe_result(res_data)));
          else begin
            matched++;
            if (!quiet)
              $display("[cycle %0d] result %0d matches: passes %0d error %0d%s%s", cycle, results_taken, result_passes(res_data),
                       res_data[ERROR_LSB +: 32], res_data[IDENTITY_BIT] ? " identity" : "", res_data[REJECTED_BIT] ? " rejected" : "");
          end
          void'(expected.pop_front());
        end
      end

      // step the sweep at each take
      if (res_valid && res_ready) begin
        taken_delay = sweep_delay;
        if (sweep_span > 0) sweep_delay = (sweep_delay + 1) % sweep_span;
      end

      if (res_valid && !res_ready) begin
        wait_cycles++;
        wait_run++;
        if (wait_run > longest_wait) longest_wait = wait_run;
      end else begin
        wait_run = 0;
      end

      // After each result taken, hold the port low for a long period now and then, and always before a rejected
      // result, so that results queue up behind it
      if (res_valid && res_ready) begin
        if (chance(long_low_percent)) begin
          long_low_left = pick(long_low_shortest, long_low_longest);
          long_lows++;
        end else if (rejected_hold > 0 && expected.size() > 0 && expected[0][REJECTED_BIT]) begin
          long_low_left = rejected_hold;
          rejected_holds++;
        end
      end
      if (hold_low) begin
        res_ready <= 1'b0;
      end else if (long_low_left > 0) begin
        long_low_left--;
        res_ready <= 1'b0;
      end else if (sweep_span > 0) begin
        res_ready <= wait_run >= sweep_delay;
      end else begin
        res_ready <= chance(ready_percent);
      end
    end
  end

  // check the result protocol
  assert property (@(posedge core_clk) disable iff (!core_rst_n) res_valid && !res_ready |=> res_valid)
    else fail("res_valid fell before res_ready");
  assert property (@(posedge core_clk) disable iff (!core_rst_n) res_valid && !res_ready |=> $stable(res_data))
    else fail("res_data changed while res_valid waited for res_ready");

endmodule
