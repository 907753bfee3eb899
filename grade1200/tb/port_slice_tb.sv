// Port slice testbench

`timescale 1ns / 1ps

module port_slice_tb;

  localparam int WIDTH = 40;
  localparam int MAX_ERRORS = 20;
  localparam int MEASURE_CYCLES = 400;
  localparam int PERCENTS [7] = '{0, 10, 30, 50, 70, 90, 100};

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  // settings
  int seed = 1;
  int cycles = 20000;

  // scoreboard
  logic [WIDTH-1:0] held [$];
  int               held_number [$];
  bit               known = 1'b0;
  bit               reset_edge = 1'b0;
  int               since_reset = 0;
  int               cycle = 0;
  realtime          last_edge = -1.0;
  int               errors = 0;

  // stimulus state
  int reset_left = 0;
  int since_reset_drive = 100;
  bit measuring = 1'b0;

  // counts
  int items_in = 0;
  int items_out = 0;
  int full_cycles = 0;
  int stall_cycles = 0;
  int resets = 0;
  int resets_in_transfer = 0;
  int resets_out_transfer = 0;
  int resets_full = 0;
  int first_accesses = 0;
  int measured_cycles = 0;
  int measured_out = 0;
  int measured_not_ready = 0;

  gme_port_slice #(
    .WIDTH (WIDTH)
  ) u_slice (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  always #0.5 clk = !clk;

  // report one failure
  task automatic fail(input string message);
    errors++;
    $display("FAIL: port_slice_tb: cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL: port_slice_tb: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // check the outputs of the cycle that ends at this edge
  task automatic check_outputs();
    logic  expect_ready;
    string after;
    expect_ready = !reset_edge && held.size() < 2;
    after = reset_edge ? " after a reset edge" : "";
    if (in_ready !== expect_ready) begin
      fail($sformatf("in_ready %b with %0d items held%s, expected %b", in_ready, held.size(), after, expect_ready));
    end
    if (out_valid !== (held.size() > 0)) begin
      fail($sformatf("out_valid %b with %0d items held", out_valid, held.size()));
    end else if (held.size() > 0 && out_data !== held[0]) begin
      fail($sformatf("out_data %h, expected item %0d %h", out_data, held_number[0], held[0]));
    end
  endtask

  // score every edge
  always @(posedge clk) begin
    logic in_transfer;
    logic out_transfer;
    last_edge = $realtime;
    cycle++;
    in_transfer = in_valid === 1'b1 && in_ready === 1'b1;
    out_transfer = out_valid === 1'b1 && out_ready === 1'b1;

    if (known) begin
      check_outputs();
      if (held.size() == 2) begin
        full_cycles++;
      end
      if (out_valid === 1'b1 && out_ready !== 1'b1) begin
        stall_cycles++;
      end
      if (measuring) begin
        measured_cycles++;
        measured_out += out_transfer;
        measured_not_ready += in_ready !== 1'b1;
      end
    end

    // take the item on out
    if (known && out_transfer) begin
      if (held.size() == 0) begin
        fail("an item left an empty slice");
      end else begin
        if (out_data !== held[0]) begin
          fail($sformatf("item %0d left as %h, expected %h", held_number[0], out_data, held[0]));
        end
        void'(held.pop_front());
        void'(held_number.pop_front());
        items_out++;
      end
    end

    // empty on reset, else take the item on in
    if (rst === 1'b1) begin
      if (known && !reset_edge) begin
        resets++;
        resets_in_transfer += in_transfer;
        resets_out_transfer += out_transfer;
        resets_full += held.size() == 2;
      end
      held.delete();
      held_number.delete();
      known = 1'b1;
      reset_edge = 1'b1;
      since_reset = 0;
    end else if (known) begin
      if (in_transfer) begin
        held.push_back(in_data);
        held_number.push_back(items_in);
        items_in++;
        if (held.size() > 2) begin
          fail($sformatf("item %0d taken with %0d items held", items_in - 1, held.size() - 1));
        end
      end
      reset_edge = 1'b0;
      since_reset++;
      if (in_transfer && since_reset == 2) begin
        first_accesses++;
      end
    end

    if (cycle % 5000 == 0) begin
      $display("port_slice_tb: cycle %0d, %0d items out, %0d resets", cycle, items_out, resets);
    end
  end

  // check that outputs change only at an edge
  always @(in_ready or out_valid or out_data) begin
    if (known && $realtime != last_edge) begin
      fail($sformatf("outputs changed %0.3f ns after an edge (in_ready %b, out_valid %b, out_data %h)",
                     $realtime - last_edge, in_ready, out_valid, out_data));
    end
  end

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // drive one cycle
  // Each input changes at its own time after the edge, so a path from an input to an output shows
  // as an output change between edges.
  task automatic drive(input int valid_percent, input int ready_percent, input int reset_per_mille);
    @(posedge clk);
    #0.1;
    in_valid = chance(valid_percent) || since_reset_drive <= 2;
    #0.05;
    in_data = {$urandom, $urandom};
    #0.05;
    out_ready = chance(ready_percent);
    #0.05;
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else if (reset_per_mille > 0 && in_valid && in_ready === 1'b1 && $urandom % 1000 < 4) begin
      rst = 1'b1;
    end else if (reset_per_mille > 0 && out_valid === 1'b1 && out_ready && $urandom % 1000 < 4) begin
      rst = 1'b1;
    end else if ($urandom % 1000 < reset_per_mille) begin
      rst = 1'b1;
      reset_left = $urandom % 3;
    end else begin
      rst = 1'b0;
    end
    since_reset_drive = rst ? 0 : since_reset_drive + 1;
  endtask

  task automatic phase(input int valid_percent, input int ready_percent, input int length, input int reset_per_mille);
    for (int c = 0; c < length; c++) begin
      drive(valid_percent, ready_percent, reset_per_mille);
    end
  endtask

  // run
  initial begin
    int length;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("port_slice_tb: seed %0d, width %0d, %0d cycles", seed, WIDTH, cycles);

    fork
      begin
        // leave reset with offers waiting
        reset_left = $urandom % 3;
        phase(100, 50, 1 + reset_left, 0);

        // measure full rate
        phase(100, 100, 8, 0);
        measuring = 1'b1;
        phase(100, 100, MEASURE_CYCLES, 0);
        measuring = 1'b0;

        // stall fully, then drain
        phase(100, 0, 40, 0);
        phase(0, 100, 10, 0);
        phase(100, 0, 40, 5);
        phase(100, 100, 40, 5);

        // random densities with resets
        while (cycle < cycles) begin
          length = 20 + $urandom % 280;
          phase(PERCENTS[$urandom % 7], PERCENTS[$urandom % 7], length, 1 + $urandom % 8);
        end

        // drain
        phase(0, 100, 6, 0);
        if (held.size() != 0) begin
          fail($sformatf("%0d items never left, the first is item %0d", held.size(), held_number[0]));
        end
      end
      begin
        repeat (cycles + MEASURE_CYCLES + 2000) @(posedge clk);
        fail("watchdog: the run did not finish");
      end
    join_any
    disable fork;

    $display("port_slice_tb: %0d cycles, %0d items in, %0d out, %0d cycles full, %0d cycles stalled",
             cycle, items_in, items_out, full_cycles, stall_cycles);
    $display("port_slice_tb: %0d resets, %0d at an in transfer, %0d at an out transfer, %0d while full, %0d first accesses after reset",
             resets, resets_in_transfer, resets_out_transfer, resets_full, first_accesses);
    $display("port_slice_tb: throughput %0d items in %0d cycles, in_ready low in %0d", measured_out, measured_cycles,
             measured_not_ready);

    // check throughput and that every case was seen
    if (measured_cycles != MEASURE_CYCLES || measured_out != measured_cycles || measured_not_ready != 0) begin
      fail($sformatf("throughput %0d items in %0d cycles with in_ready low in %0d", measured_out, measured_cycles,
                     measured_not_ready));
    end
    if (full_cycles == 0 || stall_cycles == 0 || resets_in_transfer == 0 || resets_out_transfer == 0
        || resets_full == 0 || first_accesses == 0) begin
      fail("a case was not reached, see the counts above");
    end

    if (errors == 0) begin
      $display("PASS: port_slice_tb");
    end else begin
      $display("FAIL: port_slice_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
