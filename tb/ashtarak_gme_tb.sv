// Ashtarak-GME top-level testbench

`timescale 1ns/1ps

module ashtarak_gme_tb;
  import gme_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PICTURE = 12'h008;
  localparam logic [11:0] REG_STEP = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_CANDIDATES = 12'h014;
  localparam logic [11:0] REG_PASSES = 12'h018;
  localparam logic [11:0] REG_STALLS = 12'h01C;
  localparam logic [11:0] REG_FILL_WAITS = 12'h020;
  localparam logic [11:0] REG_CONFIG = 12'h024;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h474D_4501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] PICTURE_RESET = 32'h021C_03C0;
  localparam logic [31:0] STEP_RESET = 32'h0000_0100;
  localparam logic [31:0] STATUS_AXI_RESET_SEEN = 32'h0000_0004;

  localparam int CASE_WORDS = 1 << 16;
  localparam int CASE_MAGIC = 32'h4743_4153;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int PROGRESS_LIMIT = 40000;

  // clocks and resets
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint cycle = 0;

  // design ports
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic         fill_req_src;
  logic [2:0]   fill_req_ref;
  logic [9:0]   fill_req_x;
  logic [9:0]   fill_req_y;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         cand_valid;
  logic         cand_ready;
  logic [191:0] cand_params;
  logic [2:0]   cand_ref;
  logic         cand_last;
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ashtarak_gme dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_src   (fill_req_src),
    .fill_req_ref   (fill_req_ref),
    .fill_req_x     (fill_req_x),
    .fill_req_y     (fill_req_y),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_params    (cand_params),
    .cand_ref       (cand_ref),
    .cand_last      (cand_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  gme_dma_model dma (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cycle          (cycle),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_src   (fill_req_src),
    .fill_req_ref   (fill_req_ref),
    .fill_req_x     (fill_req_x),
    .fill_req_y     (fill_req_y),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data)
  );

  gme_candidate_driver source (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cycle       (cycle),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_params (cand_params),
    .cand_ref    (cand_ref),
    .cand_last   (cand_last)
  );

  gme_result_monitor sink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  gme_axi_master axi (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // Generate both clocks in one process so that their rising edges fall in the same time step
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // check handshake outputs while a reset port is low
  function automatic void check_core_quiet(string when);
    if (!core_rst_n && (cand_ready || fill_ready || fill_req_valid || res_valid))
      fail($sformatf("core handshake output high while core_rst_n is low (%s): cand_ready %0d fill_ready %0d fill_req_valid %0d res_valid %0d",
                     when, cand_ready, fill_ready, fill_req_valid, res_valid));
  endfunction

  function automatic void check_axi_quiet(string when);
    if (!axi_rst_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI handshake output high while axi_rst_n is low (%s): awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                     when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  endfunction

  // sample at rising edges
  always @(posedge core_clk) begin
    check_core_quiet("rising edge");
    check_axi_quiet("rising edge");
  end

  // Sample just after falling edges too, because the bench moves the resets at falling edges
  always @(negedge core_clk) begin
    #0.01;
    check_core_quiet("falling edge");
    check_axi_quiet("falling edge");
  end

  always @(negedge core_rst_n) begin
    #0.01;
    check_core_quiet("as the port fell");
  end

  always @(negedge axi_rst_n) begin
    #0.01;
    check_axi_quiet("as the port fell");
  end

  // Count edges after each release, since a handshake may first happen at the third rising edge
  int core_edges_after = 0;
  int axi_edges_after = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_after = 0;
    end else begin
      if (core_edges_after < 1000) core_edges_after++;
      if (core_edges_after <= 2 && (cand_ready || fill_ready || fill_req_valid || res_valid))
        fail($sformatf("core handshake output high at rising edge %0d after core_rst_n rose", core_edges_after));
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_edges_after = 0;
    end else begin
      if (axi_edges_after < 1000) axi_edges_after++;
      if (axi_edges_after <= 2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI handshake output high at rising edge %0d after axi_rst_n rose", axi_edges_after));
    end
  end

  // watch the candidate port while CTRL.enable is 0
  bit expect_disabled = 0;

  always @(posedge core_clk)
    if (expect_disabled && core_rst_n && cand_ready) fail("cand_ready high while CTRL.enable is 0");

  // Stop a run that spends its cycle budget, or that makes no handshake for too long while work is queued
  longint cycle_limit = 200000;
  longint last_progress = 0;
  bit idle_allowed = 0;
  string test_name = "";

  always @(posedge core_clk) begin
    if ((fill_valid && fill_ready) || (fill_req_valid && fill_req_ready) || (res_valid && res_ready) || (cand_valid && cand_ready)
        || !core_rst_n || (sink.pending() == 0 && source.pending() == 0) || idle_allowed)
      last_progress <= cycle;
    if (cycle > cycle_limit || cycle - last_progress > PROGRESS_LIMIT) begin
      $display("ERROR at %0.1f ns: %s at cycle %0d: %0d results and %0d candidates pending, %0d passes and %0d fill requests open,",
               $realtime, cycle > cycle_limit ? "cycle budget spent" : "no handshake for too long", cycle,
               sink.pending(), source.pending(), dma.pending_passes(), dma.pending_requests());
      $display("  %0d fill beats taken; cand_valid %0d cand_ready %0d res_valid %0d res_ready %0d fill_req_valid %0d fill_req_ready %0d fill_valid %0d fill_ready %0d",
               dma.beats_taken, cand_valid, cand_ready, res_valid, res_ready, fill_req_valid, fill_req_ready, fill_valid, fill_ready);
      $display("  result port held low %0d, long low period left %0d cycles, dense fills %0d", sink.hold_low, sink.long_low_left, dma.dense);
      $display("BENCH FAIL: %s time-out", test_name);
      $finish;
    end
  end

  // test case contents
  typedef struct packed {
    logic [191:0] params;
    logic [2:0]   ref_index;
    bit           last;
  } candidate_entry;

  logic [32:0] case_words [0:CASE_WORDS - 1];
  string case_name;
  int case_width;
  int case_height;
  logic [31:0] case_seed;
  logic [31:0] case_shift_x;
  logic [31:0] case_shift_y;
  logic [31:0] case_step;
  logic [31:0] case_ctrl;
  candidate_entry case_candidates [$];
  logic [255:0] case_results [$];
  int case_first_result [$];

  int unsigned random_state = 32'h0BAD_5EED;
  int seed_value = 1;

  function automatic bit chance(int percent);
    random_state = scramble(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    random_state = scramble(random_state);
    return low + int'(random_state % (high - low + 1));
  endfunction

  // Read a case file written by the reference model
  task automatic load_case(string name);
    string path;
    int file, words, candidates, results, index, lasts;
    candidate_entry entry;
    logic [255:0] result;
    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    $fclose(file);
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = 33'h1_0000_0000;
    $readmemh(path, case_words);
    if (case_words[0] !== 33'(CASE_MAGIC)) begin
      fail($sformatf("%s does not start with the case magic word", path));
      finish_bench();
    end
    candidates = int'(case_words[8][31:0]);
    results = int'(case_words[9][31:0]);
    words = 10 + 8 * candidates + 8 * results;
    if (words > CASE_WORDS || words < 10) begin
      fail($sformatf("%s holds %0d candidates and %0d results, more than the bench reads", path, candidates, results));
      finish_bench();
    end
    for (int i = 0; i < words; i++)
      if (case_words[i][32]) begin
        fail($sformatf("%s ends at word %0d of %0d", path, i, words));
        finish_bench();
      end
    case_name = name;
    case_width = int'(case_words[1][31:0]);
    case_height = int'(case_words[2][31:0]);
    case_seed = case_words[3][31:0];
    case_shift_x = case_words[4][31:0];
    case_shift_y = case_words[5][31:0];
    case_step = case_words[6][31:0];
    case_ctrl = case_words[7][31:0];
    case_candidates.delete();
    case_results.delete();
    case_first_result.delete();
    lasts = 0;
    for (int i = 0; i < candidates; i++) begin
      index = 10 + 8 * i;
      for (int k = 0; k < 6; k++) entry.params[32 * k +: 32] = case_words[index + k][31:0];
      entry.ref_index = case_words[index + 6][2:0];
      entry.last = case_words[index + 7][0];
      case_candidates.push_back(entry);
      case_first_result.push_back(i + lasts);
      if (entry.last) lasts++;
    end
    for (int i = 0; i < results; i++) begin
      index = 10 + 8 * candidates + 8 * i;
      for (int k = 0; k < 8; k++) result[32 * k +: 32] = case_words[index + k][31:0];
      case_results.push_back(result);
    end

    // check the case against its format
    if (results != candidates + lasts)
      fail($sformatf("%s: %0d results for %0d candidates, %0d of them last", path, results, candidates, lasts));
    for (int i = 0; i < candidates; i++) begin
      if (case_results[case_first_result[i]][IDENTITY_BIT])
        fail($sformatf("%s: result %0d of candidate %0d is marked identity", path, case_first_result[i], i));
      if (case_candidates[i].last && !case_results[case_first_result[i] + 1][IDENTITY_BIT])
        fail($sformatf("%s: result %0d after last candidate %0d is not marked identity", path, case_first_result[i] + 1, i));
    end
    if (case_width < 64 || case_width > 1024 || case_height < 64 || case_height > 576)
      fail($sformatf("%s: picture %0dx%0d outside 64..1024 x 64..576", path, case_width, case_height));
    $display("[cycle %0d] case %s: %0dx%0d picture, seed %0d, source shift (%0d, %0d), step %h, ctrl %h, %0d candidates, %0d results, %0d passes",
             cycle, name, case_width, case_height, case_seed, case_shift_x, case_shift_y, case_step, case_ctrl, candidates, results,
             case_passes());
  endtask

  function automatic int case_passes();
    int total;
    total = 0;
    foreach (case_results[i]) total += result_passes(case_results[i]);
    return total;
  endfunction

  function automatic int tiles_of(int width, int height);
    return ((width + 31) / 32) * ((height + 31) / 32);
  endfunction

  // Queue one expected result and the passes that it takes at the DMA
  function automatic void expect_result(logic [255:0] result, int width, int height);
    int passes;
    passes = result_passes(result);
    sink.expect_result(result);
    for (int p = 0; p < passes; p++) dma.add_pass(result[191:0], result[REF_LSB +: 3], passes == 1, width, height);
  endfunction

  // Queue case candidate i with its result, and the identity result after a last candidate
  function automatic void queue_candidate(int i);
    source.add(case_candidates[i].params, case_candidates[i].ref_index, case_candidates[i].last);
    expect_result(case_results[case_first_result[i]], case_width, case_height);
    if (case_candidates[i].last) expect_result(case_results[case_first_result[i] + 1], case_width, case_height);
  endfunction

  function automatic void queue_case();
    foreach (case_candidates[i]) queue_candidate(i);
  endfunction

  function automatic void queue_probe(int variant, logic [2:0] ref_index);
    source.add(probe_params(variant), ref_index, 1'b0);
    expect_result(probe_result(variant, ref_index), case_width, case_height);
  endfunction

  function automatic void set_dma_picture();
    dma.set_picture(case_width, case_height, case_seed, case_shift_x, case_shift_y);
  endfunction

  // Wait until every queued candidate was taken and every expected result arrived
  task automatic wait_results(string what, longint budget);
    longint start;
    start = cycle;
    while (sink.pending() > 0 || source.pending() > 0) begin
      @(posedge core_clk);
      if (cycle - start > budget) begin
        fail($sformatf("%s: %0d results and %0d candidates still pending after %0d cycles", what, sink.pending(),
                       source.pending(), budget));
        finish_bench();
      end
    end
    repeat (4) @(posedge core_clk);
    if (dma.pending_passes() > 0 || dma.pending_requests() > 0)
      fail($sformatf("%s: %0d passes without their fill requests and %0d requests unanswered after the last result", what,
                     dma.pending_passes(), dma.pending_requests()));
    $display("[cycle %0d] %s: done in %0d cycles, %0d results matched so far", cycle, what, cycle - start, sink.matched);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // register access
  int write_order = 0;

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;
    axi.write(address, data, strobe, write_order, 0, done);
    write_order = (write_order + 1) % 3;
    if (!done) fail($sformatf("AXI write of %h to %h was dropped", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit done;
    axi.read(address, 0, data, done);
    if (!done) fail($sformatf("AXI read of %h was dropped", address));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    axi.check(address, expected, mask, what);
  endtask

  task automatic program_case();
    write_register(REG_PICTURE, {6'd0, 10'(case_height), 5'd0, 11'(case_width)});
    write_register(REG_STEP, case_step);
    write_register(REG_CTRL, case_ctrl);
    check_register(REG_PICTURE, {6'd0, 10'(case_height), 5'd0, 11'(case_width)}, "picture programmed");
    check_register(REG_STEP, case_step & 32'hFFFF, "step programmed");
    check_register(REG_CTRL, case_ctrl & 32'h3, "control programmed");
    set_dma_picture();
  endtask

  // drive resets between rising edges
  task automatic power_on();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic pulse_core_reset(int length = CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int length = AXI_RESET_CYCLES);
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    repeat (2 * length) @(negedge core_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic finish_bench();
    $display("[cycle %0d] %s: %0d results matched, %0d fill requests, %0d fill beats, %0d AXI writes, %0d AXI reads",
             cycle, test_name, sink.matched, dma.requests_taken, dma.beats_taken, axi.writes, axi.reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Run one case at full rate and check how its counters moved
  task automatic run_case(string what, longint budget);
    logic [31:0] candidates_before, passes_before, waits_before, stalls_before, value;
    longint start;
    int passes;
    passes = case_passes();
    read_register(REG_CANDIDATES, candidates_before);
    read_register(REG_PASSES, passes_before);
    read_register(REG_FILL_WAITS, waits_before);
    read_register(REG_STALLS, stalls_before);
    start = cycle;
    queue_case();
    wait_results(what, budget);
    check_register(REG_CANDIDATES, candidates_before + case_candidates.size(), {what, ": CANDIDATES"});
    check_register(REG_PASSES, passes_before + passes, {what, ": PASSES"});
    read_register(REG_FILL_WAITS, value);
    waits_before = value - waits_before;
    if (waits_before < 64 * passes || waits_before > cycle - start)
      fail($sformatf("%s: FILL_WAITS moved by %0d, outside %0d..%0d", what, waits_before, 64 * passes, cycle - start));
    read_register(REG_STALLS, value);
    stalls_before = value - stalls_before;
    if (stalls_before > cycle - start) fail($sformatf("%s: STALLS moved by %0d in %0d cycles", what, stalls_before, cycle - start));
    $display("[cycle %0d] %s: FILL_WAITS moved by %0d, STALLS by %0d", cycle, what, waits_before, stalls_before);
  endtask

  // Sustained workload
  task automatic test_workload();
    longint cycles;
    int positions;
    real block_cycles;
    load_case("workload");
    cycle_limit = 700000;
    power_on();
    program_case();
    run_case("workload", 650000);

    // Cycles from the first candidate taken to the last result taken, over every block position of every pass scored
    positions = case_passes() * tiles_of(case_width, case_height) * 16;
    cycles = sink.last_take - source.first_accept;
    block_cycles = real'(cycles) / real'(positions);
    $display("[cycle %0d] workload: %0d cycles for %0d block positions", cycle, cycles, positions);
    $display("FIGURE block_cycles %0.2f", block_cycles);
    $display("FIGURE workload_start_ns %0.1f", real'(source.first_accept) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(sink.last_take) * period_ns);
  endtask

  // The source is the reference moved by whole proxy pixels, so the candidate at four times that shift in
  // full-frame pixels must score below the same shift taken unscaled and below the identity
  function automatic void check_translation();
    logic [31:0] right, unscaled, identity;
    if (sink.taken.size() != 3) begin
      fail($sformatf("translation: %0d results taken, expected 3", sink.taken.size()));
      return;
    end
    right = sink.taken[0][ERROR_LSB +: 32];
    unscaled = sink.taken[1][ERROR_LSB +: 32];
    identity = sink.taken[2][ERROR_LSB +: 32];
    $display("[cycle %0d] translation: source shift (%0d, %0d) proxy pixels; error %0d at (%0d, %0d) full-frame pixels, %0d at (%0d, %0d), identity %0d",
             cycle, case_shift_x, case_shift_y, right, $signed(sink.taken[0][31:0]) / 65536, $signed(sink.taken[0][63:32]) / 65536,
             unscaled, $signed(sink.taken[1][31:0]) / 65536, $signed(sink.taken[1][63:32]) / 65536, identity);
    if (sink.taken[2][IDENTITY_BIT] !== 1'b1) fail("translation: the third result is not the identity");
    if (right >= unscaled || right >= identity)
      fail($sformatf("translation: the full-frame translation scored %0d, not below the unscaled %0d and the identity %0d",
                     right, unscaled, identity));
  endfunction

  // A result offered in the cycle after a take shows that the sweep reached the spacing of the results
  function automatic void check_sweep();
    sink.sweep_span = 0;
    $display("COVER ready sweep: %0d results offered in the cycle after a take, the first after a wait of %0d cycles",
             sink.sweep_follows, sink.sweep_first_follow);
    if (sink.sweep_follows == 0) fail("the ready sweep never had a result offered in the cycle after a take");
  endfunction

  // Cases against the reference model, one after another, with a check of what they must hold
  task automatic test_plain(string name);
    string cases [$];
    int rejected, refined;
    cycle_limit = 800000;
    if (name == "refine") cases = '{"refine", "refine_step1", "translation"};
    else if (name == "edges") cases = '{"edges", "edges_frame"};
    else if (name == "reject") cases = '{"reject", "divisors"};
    else cases = '{name};
    power_on();
    rejected = 0;
    refined = 0;
    foreach (cases[c]) begin
      load_case(cases[c]);
      program_case();
      sink.record = cases[c] == "translation";
      sink.taken.delete();

      // Rejected results follow each other closely, so sweep the port's wait over them until a take meets
      // the next result's entry into the queue
      sink.sweep_span = cases[c] == "divisors" ? 48 : 0;
      run_case(cases[c], 400000);
      if (cases[c] == "translation") check_translation();
      if (cases[c] == "divisors") check_sweep();
      sink.record = 0;
      foreach (case_results[i]) begin
        if (case_results[i][REJECTED_BIT]) rejected++;
        if (result_passes(case_results[i]) > 1) refined++;
      end
    end
    $display("[cycle %0d] %s: %0d rejected and %0d refined results; windows at left %0d right %0d top %0d bottom %0d corner %0d, %0d checked exactly",
             cycle, name, rejected, refined, dma.windows_left, dma.windows_right, dma.windows_top, dma.windows_bottom,
             dma.windows_corner, dma.windows_exact);
    if (name == "reject" && rejected == 0) fail("the reject case holds no rejected candidate");
    if (name == "refine" && refined == 0) fail("the refine cases hold no refined result");
    if (name == "edges" && (dma.windows_left == 0 || dma.windows_right == 0 || dma.windows_top == 0 || dma.windows_bottom == 0
                            || dma.windows_corner == 0))
      fail("the edges cases do not clamp windows at every edge and corner");
  endtask

  // Random stalls at every port, compared with an unstalled run of the same inputs
  function automatic void queue_stall_stream();
    bit batch_closed;
    batch_closed = 0;
    for (int v = 0; v < 4; v++) queue_probe(v, 3'(v));
    foreach (case_candidates[i]) begin
      queue_candidate(i);
      if (case_candidates[i].last && !batch_closed) begin
        for (int v = 4; v < 8; v++) queue_probe(v, 3'(v % 7));
        batch_closed = 1;
      end
    end
  endfunction

  bit stall_phase_running = 0;

  task automatic vary_stalls();
    while (stall_phase_running) begin
      dma.dense = chance(30);
      sink.hold_low = chance(25);
      wait_cycles(pick(500, 4000));
    end
    dma.dense = 0;
    sink.hold_low = 0;
  endtask

  task automatic test_stall();
    logic [255:0] unstalled [$];
    logic [31:0] stalls_before, stalls_after, waits_before, waits_after;
    load_case("stall");
    cycle_limit = 1500000;
    power_on();
    program_case();

    // run without stalls
    $display("[cycle %0d] stall: unstalled run", cycle);
    sink.record = 1;
    queue_stall_stream();
    wait_results("stall unstalled", 600000);
    unstalled = sink.taken;
    sink.taken.delete();
    read_register(REG_STALLS, stalls_before);
    read_register(REG_FILL_WAITS, waits_before);

    // run with stalls
    $display("[cycle %0d] stall: run with random stalls at the fill, candidate and result ports", cycle);
    dma.request_stall_percent = 20;
    dma.beat_gap_percent = 20;
    source.gap_percent = 20;
    sink.ready_percent = 80;
    sink.long_low_percent = 30;
    sink.long_low_shortest = 300;
    sink.long_low_longest = 3000;
    sink.rejected_hold = 300;
    queue_stall_stream();
    stall_phase_running = 1;
    fork
      vary_stalls();
      begin
        wait_results("stall stalled", 900000);
        stall_phase_running = 0;
      end
    join
    read_register(REG_STALLS, stalls_after);
    read_register(REG_FILL_WAITS, waits_after);

    // compare both runs
    if (sink.taken.size() != unstalled.size()) begin
      fail($sformatf("stalled run gave %0d results, unstalled %0d", sink.taken.size(), unstalled.size()));
    end else begin
      foreach (unstalled[i])
        if (sink.taken[i] !== unstalled[i])
          fail($sformatf("stalled result %0d differs from the unstalled one:%s", i + 1, result_difference(unstalled[i], sink.taken[i])));
    end
    $display("[cycle %0d] stall: %0d results of the stalled run compared bit for bit with the unstalled run", cycle, unstalled.size());
    if (stalls_after <= stalls_before) fail($sformatf("STALLS did not move in the stalled run (%0d, %0d)", stalls_before, stalls_after));

    // print what the ports saw
    $display("COVER fill_ready low with fill_valid high: %0d cycles, longest %0d", dma.beat_wait_cycles, dma.longest_beat_wait);
    $display("COVER fill_req_valid waiting for fill_req_ready: %0d cycles", dma.request_wait_cycles);
    $display("COVER fill_valid gaps: %0d, requests answered at once: %0d", dma.gap_cycles, dma.dense_requests);
    $display("COVER res_valid waiting for res_ready: %0d cycles, longest %0d", sink.wait_cycles, sink.longest_wait);
    $display("COVER long res_ready-low periods after a result: %0d, holds before a rejected result: %0d", sink.long_lows,
             sink.rejected_holds);
    $display("COVER back-to-back candidates taken: %0d, back-to-back results taken: %0d", source.back_to_back, sink.back_to_back);
    $display("COVER cand_valid waiting for cand_ready: %0d cycles", source.wait_cycles);
    $display("COVER STALLS unstalled run %0d, stalled run %0d; FILL_WAITS unstalled run %0d, stalled run %0d", stalls_before,
             stalls_after - stalls_before, waits_before, waits_after - waits_before);
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] value, old_value, new_value;
    logic [11:0] unmapped [6];
    bit done_write, done_read;
    longint write_edge, start, read_edge;
    int same_edge, stalls;
    load_case("short");
    cycle_limit = 300000;
    power_on();

    // check reset values
    $display("[cycle %0d] registers: reset values", cycle);
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CTRL, CTRL_RESET, "CTRL reset");
    check_register(REG_PICTURE, PICTURE_RESET, "PICTURE reset");
    check_register(REG_STEP, STEP_RESET, "STEP reset");
    check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, "STATUS after both resets");
    check_register(REG_CANDIDATES, 0, "CANDIDATES reset");
    check_register(REG_PASSES, 0, "PASSES reset");
    check_register(REG_STALLS, 0, "STALLS reset");
    check_register(REG_FILL_WAITS, 0, "FILL_WAITS reset");
    check_register(REG_CONFIG, gme_pkg::FILTER_PAIRS, "CONFIG");

    // check unmapped addresses
    $display("[cycle %0d] registers: unmapped addresses", cycle);
    unmapped = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      check_register(unmapped[i], 0, "unmapped address");
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 0, "unmapped address after a write");
    end
    check_register(REG_CTRL, CTRL_RESET, "CTRL after unmapped writes");
    check_register(REG_PICTURE, PICTURE_RESET, "PICTURE after unmapped writes");
    check_register(REG_STEP, STEP_RESET, "STEP after unmapped writes");

    // ignore address bits [1:0]
    check_register(REG_ID | 12'h3, ID_VALUE, "ID at byte offset 3");
    write_register(REG_STEP | 12'h2, 32'h0000_0123);
    check_register(REG_STEP | 12'h1, 32'h0000_0123, "STEP written and read at byte offsets 2 and 1");

    // write and read back, unused bits included
    $display("[cycle %0d] registers: read and write in every AW and W order", cycle);
    for (int order = 0; order < 3; order++) begin
      bit done;
      axi.write(REG_CTRL, 32'hFFFF_FFFC, 4'hF, order, order, done);
      check_register(REG_CTRL, 32'h0, $sformatf("CTRL written in order %0d", order));
      axi.write(REG_PICTURE, 32'hFFFF_FFFF, 4'hF, order, 0, done);
      check_register(REG_PICTURE, 32'h03FF_07FF, $sformatf("PICTURE written in order %0d", order));
      axi.write(REG_STEP, 32'hFFFF_0000 | (32'h1111 << order), 4'hF, order, 2 - order, done);
      check_register(REG_STEP, 32'h1111 << order, $sformatf("STEP written in order %0d", order));
    end
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    check_register(REG_CTRL, 32'h3, "CTRL all ones");

    // write single bytes
    $display("[cycle %0d] registers: byte strobes", cycle);
    write_register(REG_PICTURE, 32'h0);
    write_register(REG_PICTURE, 32'h1234_5678, 4'b0001);
    check_register(REG_PICTURE, 32'h0000_0078, "PICTURE byte 0");
    write_register(REG_PICTURE, 32'h1234_5678, 4'b0010);
    check_register(REG_PICTURE, 32'h0000_0678, "PICTURE bytes 0 and 1");
    write_register(REG_PICTURE, 32'h1234_5678, 4'b0100);
    check_register(REG_PICTURE, 32'h0034_0678, "PICTURE bytes 0 to 2");
    write_register(REG_PICTURE, 32'h1234_5678, 4'b1000);
    check_register(REG_PICTURE, 32'h0234_0678, "PICTURE every byte");
    write_register(REG_PICTURE, 32'hFFFF_FFFF, 4'b0000);
    check_register(REG_PICTURE, 32'h0234_0678, "PICTURE with no strobe");
    write_register(REG_STEP, 32'h0000_ABCD);
    write_register(REG_STEP, 32'h0000_1200, 4'b0010);
    check_register(REG_STEP, 32'h0000_12CD, "STEP byte 1");
    write_register(REG_STEP, 32'h0000_0034, 4'b1101);
    check_register(REG_STEP, 32'h0000_1234, "STEP bytes 0, 2 and 3");
    write_register(REG_CTRL, 32'h0000_0000, 4'b1110);
    check_register(REG_CTRL, 32'h3, "CTRL with byte 0 masked");

    // write read-only registers and STATUS[2]
    $display("[cycle %0d] registers: read-only registers and STATUS write-one-to-clear", cycle);
    write_register(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_CONFIG, 32'hFFFF_FFFF);
    check_register(REG_CONFIG, gme_pkg::FILTER_PAIRS, "CONFIG after a write");
    write_register(REG_CANDIDATES, 32'h55);
    check_register(REG_CANDIDATES, 0, "CANDIDATES after a write");
    write_register(REG_PASSES, 32'h55);
    check_register(REG_PASSES, 0, "PASSES after a write");
    write_register(REG_STALLS, 32'h55);
    check_register(REG_STALLS, 0, "STALLS after a write");
    write_register(REG_FILL_WAITS, 32'h55);
    check_register(REG_FILL_WAITS, 0, "FILL_WAITS after a write");
    write_register(REG_STATUS, 32'hFFFF_FFFB);
    check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, "STATUS after writing zero to bit 2");
    write_register(REG_STATUS, 32'h0000_0004, 4'b1110);
    check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, "STATUS after a masked write of one to bit 2");
    write_register(REG_STATUS, 32'h0000_0004);
    check_register(REG_STATUS, 0, "STATUS after writing one to bit 2");

    // read and write one register together
    $display("[cycle %0d] registers: read and write of one register together", cycle);
    same_edge = 0;
    for (int trial = 0; trial < 6; trial++) begin
      old_value = 32'h0000_1000 + trial;
      new_value = 32'h0000_2000 + trial;
      write_register(REG_STEP, old_value);
      fork
        axi.write(REG_STEP, new_value, 4'hF, trial % 3, 0, done_write);
        axi.read(REG_STEP, trial % 2, value, done_read);
      join
      write_edge = axi.aw_edge > axi.w_edge ? axi.aw_edge : axi.w_edge;
      if (!done_write || !done_read) fail("simultaneous read and write did not complete");
      else if (axi.ar_edge <= write_edge && value !== old_value)
        fail($sformatf("read taken at edge %0d with a write taken at edge %0d returned %h, expected the old value %h",
                       axi.ar_edge, write_edge, value, old_value));
      else if (axi.ar_edge > axi.b_edge && value !== new_value)
        fail($sformatf("read taken after the write response returned %h, expected %h", value, new_value));
      if (axi.ar_edge == write_edge) same_edge++;
      check_register(REG_STEP, new_value, "STEP after the simultaneous write");
    end
    $display("COVER read and write taken at the same edge: %0d of 6", same_edge);
    if (same_edge == 0) fail("no read was taken at the same edge as a write to the same register");

    // Offer a second write and a second read while the first response waits. The slave takes one of each at a
    // time, which the master's protocol check holds it to.
    $display("[cycle %0d] registers: second write and second read offered while the first response waits", cycle);
    for (int hold = 0; hold <= 6; hold += 3) begin
      int waited;
      axi.write_behind(REG_STEP, 32'h0000_0A00 + hold, REG_PICTURE, 32'h0040_0060 + hold, hold, waited, done_write);
      if (!done_write || waited < hold + 1)
        fail($sformatf("second write offered for %0d cycles behind a response held for %0d (completed %0d)", waited, hold, done_write));
      check_register(REG_STEP, 32'h0000_0A00 + hold, "STEP written with a second write waiting behind it");
      check_register(REG_PICTURE, 32'h0040_0060 + hold, "PICTURE written behind a held response");
      axi.read_behind(REG_STEP, REG_PICTURE, hold, old_value, new_value, waited, done_read);
      if (!done_read || waited < hold + 1)
        fail($sformatf("second read offered for %0d cycles behind a response held for %0d (completed %0d)", waited, hold, done_read));
      if (old_value !== 32'h0000_0A00 + hold || new_value !== 32'h0040_0060 + hold)
        fail($sformatf("reads offered back to back returned %h and %h", old_value, new_value));
      $display("COVER second write and second read offered for %0d cycles behind a response held for %0d", waited, hold);
    end

    // disable the candidate port
    $display("[cycle %0d] registers: cand_ready stays low while CTRL.enable is 0", cycle);
    program_case();
    write_register(REG_CTRL, case_ctrl & ~32'h1);
    wait_cycles(4);
    expect_disabled = 1;
    queue_case();
    wait_cycles(400);
    if (source.accepted != 0) fail("a candidate was taken while CTRL.enable was 0");
    expect_disabled = 0;
    write_register(REG_CTRL, case_ctrl);
    start = cycle;
    wait_results("registers first case", 60000);

    // check counters
    $display("[cycle %0d] registers: counters", cycle);
    check_register(REG_CANDIDATES, case_candidates.size(), "CANDIDATES after one case");
    check_register(REG_PASSES, case_passes(), "PASSES after one case");
    read_register(REG_FILL_WAITS, value);
    if (value < 64 * case_passes() || value > cycle - start)
      fail($sformatf("FILL_WAITS %0d outside %0d..%0d", value, 64 * case_passes(), cycle - start));
    check_register(REG_STATUS, 0, "STATUS idle");

    // Hold the result port until the result queue is full, which must stall the pipeline
    $display("[cycle %0d] registers: busy, result pending and stall counting with res_ready held low", cycle);
    sink.hold_low = 1;
    queue_case();
    wait (res_valid === 1'b1);
    wait_cycles(10);
    check_register(REG_STATUS, 32'h9, "STATUS with a result waiting", 32'hB);
    idle_allowed = 1;
    old_value = 0;
    read_register(REG_PASSES, value);
    while (value != old_value) begin
      old_value = value;
      wait_cycles(3000);
      read_register(REG_PASSES, value);
    end

    // Every cycle with the result queue full is a stall cycle, so STALLS must move by exactly the core cycles
    // between the edges that take the two reads. Hold long enough to carry into the upper half.
    read_register(REG_STALLS, value);
    stalls = int'(value);
    read_edge = axi.ar_edge;
    wait_cycles(66000);
    idle_allowed = 0;
    read_register(REG_STALLS, value);
    read_edge = 2 * (axi.ar_edge - read_edge);
    $display("COVER STALLS went from %h to %h over %0d cycles with the result queue full", stalls, value, read_edge);
    if (case_results.size() >= 2 && (longint'(value) != longint'(stalls) + read_edge || value[31:16] == 16'(stalls >> 16)))
      fail($sformatf("STALLS went from %h to %h over %0d cycles with the result queue full", stalls, value, read_edge));
    check_register(REG_STATUS, 32'h9, "STATUS with results waiting", 32'hB);
    sink.hold_low = 0;
    wait_results("registers held case", 60000);
    wait_cycles(10);
    check_register(REG_STATUS, 0, "STATUS idle again");
    check_register(REG_CANDIDATES, 2 * case_candidates.size(), "CANDIDATES after two cases");
    check_register(REG_PASSES, 2 * case_passes(), "PASSES after two cases");

    // Settings are captured with the candidate, so writes during its passes change nothing
    $display("[cycle %0d] registers: writes during a pass", cycle);
    queue_case();
    wait (source.accepted == 3 * case_candidates.size());
    write_register(REG_PICTURE, PICTURE_RESET);
    write_register(REG_STEP, 32'h0000_0001);
    write_register(REG_CTRL, case_ctrl ^ 32'h2);
    wait_results("registers case with writes during its passes", 60000);
    check_register(REG_PASSES, 3 * case_passes(), "PASSES after three cases");

    test_settings_capture();
  endtask

  // Edge at which each AXI write acts, which is the edge that completes both its address and its data
  bit write_address_in = 0;
  bit write_data_in = 0;
  longint write_act_cycle = -1;

  always @(posedge axi_clk) begin
    bit address_in, data_in;
    if (!axi_rst_n) begin
      write_address_in = 0;
      write_data_in = 0;
    end else begin
      address_in = write_address_in || (axi_awvalid && axi_awready);
      data_in = write_data_in || (axi_wvalid && axi_wready);
      if (address_in && data_in) begin
        write_act_cycle = cycle;
        address_in = 0;
        data_in = 0;
      end
      write_address_in = address_in;
      write_data_in = data_in;
    end
  end

  // record axi_bvalid at each candidate handshake
  bit handshake_bvalid = 0;

  always @(posedge core_clk)
    if (cand_valid && cand_ready) handshake_bvalid = axi_bvalid;

  // One candidate list under four settings, from the settings case files
  localparam int SETTINGS_OLD = 0;
  localparam int SETTINGS_NEW = 1;
  localparam int SETTINGS_EDGE_OLD = 2;
  localparam int SETTINGS_EDGE_NEW = 3;
  localparam string SETTINGS_CASES [4] = '{"settings_old", "settings_new", "settings_edge_old", "settings_edge_new"};

  int settings_width [4];
  int settings_height [4];
  logic [31:0] settings_step [4];
  logic [31:0] settings_ctrl [4];
  logic [255:0] settings_results [4][2];
  bit edge_write_done = 0;

  task automatic load_settings();
    candidate_entry first [2];
    foreach (SETTINGS_CASES[s]) begin
      load_case(SETTINGS_CASES[s]);
      if (case_candidates.size() != 2 || case_results.size() != 2) begin
        fail($sformatf("%s holds %0d candidates and %0d results, expected 2 and 2", SETTINGS_CASES[s], case_candidates.size(),
                       case_results.size()));
        finish_bench();
      end
      if (s == 0) begin
        first[0] = case_candidates[0];
        first[1] = case_candidates[1];
      end else if (case_candidates[0] != first[0] || case_candidates[1] != first[1]) begin
        fail({SETTINGS_CASES[s], " holds other candidates than ", SETTINGS_CASES[0]});
      end
      settings_width[s] = case_width;
      settings_height[s] = case_height;
      settings_step[s] = case_step;
      settings_ctrl[s] = case_ctrl;
      settings_results[s][0] = case_results[0];
      settings_results[s][1] = case_results[1];
    end

    // The settings cases share one picture, and the DMA serves the widest of them
    dma.set_picture(96, 64, case_seed, case_shift_x, case_shift_y);
  endtask

  function automatic void queue_settings_candidate(int index, int settings);
    source.add(case_candidates[index].params, case_candidates[index].ref_index, 1'b0);
    expect_result(settings_results[settings][index], settings_width[settings], settings_height[settings]);
  endfunction

  task automatic program_settings(int width, int height, logic [31:0] step, logic [31:0] ctrl);
    write_register(REG_PICTURE, {6'd0, 10'(height), 5'd0, 11'(width)});
    write_register(REG_STEP, step);
    write_register(REG_CTRL, ctrl);
  endtask

  task automatic program_settings_of(int settings);
    program_settings(settings_width[settings], settings_height[settings], settings_step[settings], settings_ctrl[settings]);
  endtask

  task automatic test_settings_capture();
    int accepted, taken;
    longint offset;
    string names [3];
    load_settings();
    cycle_limit = cycle + 250000;

    // Write every setting while candidate A is refined, queue candidate B behind it, then reset the AXI side
    $display("[cycle %0d] settings: PICTURE, STEP and CTRL written while candidate A is refined, then candidate B", cycle);
    program_settings_of(SETTINGS_OLD);
    accepted = source.accepted;
    taken = sink.results_taken;
    queue_settings_candidate(0, SETTINGS_OLD);
    wait (source.accepted == accepted + 1);
    wait_cycles(700);
    program_settings_of(SETTINGS_NEW);
    queue_settings_candidate(1, SETTINGS_NEW);
    wait (source.accepted == accepted + 2);
    wait_cycles(3000);
    if (sink.results_taken != taken) fail("settings: candidate A finished before B was queued behind it");
    $display("[cycle %0d] settings: AXI reset while A is refined and B waits", cycle);
    pulse_axi_reset();
    check_axi_reset_values("after an AXI reset with two candidates accepted");
    write_register(REG_STATUS, STATUS_AXI_RESET_SEEN);
    wait_results("settings: A under the settings before the writes, B under those after", 120000);

    // reset the AXI side half a cycle after a handshake
    $display("[cycle %0d] settings: AXI reset right after the handshake of candidate A", cycle);
    program_settings_of(SETTINGS_NEW);
    queue_settings_candidate(0, SETTINGS_NEW);
    wait (source.accepted == accepted + 3);
    pulse_axi_reset();
    check_axi_reset_values("after an AXI reset behind a handshake");
    write_register(REG_STATUS, STATUS_AXI_RESET_SEEN);
    wait_results("settings: A under the settings before the AXI reset", 20000);

    // Present a candidate from one edge before to two edges after the edge at which a write acts, which is the
    // edge that takes its address and data. Only a handshake after that edge sees the new value.
    names = '{"PICTURE", "STEP", "CTRL"};
    for (int target = 0; target < 3; target++) begin
      for (int edge_offset = -1; edge_offset <= 2; edge_offset++) begin
        logic [11:0] address;
        logic [31:0] data;
        int old_settings, new_settings;
        bit done;
        case (target)
          0: begin
            program_settings(64, 64, 32'd1024, 32'd1);
            address = REG_PICTURE;
            data = {6'd0, 10'(settings_height[SETTINGS_NEW]), 5'd0, 11'(settings_width[SETTINGS_NEW])};
            new_settings = SETTINGS_NEW;
          end
          1: begin
            program_settings(64, 64, 32'd0, 32'd3);
            address = REG_STEP;
            data = settings_step[SETTINGS_EDGE_NEW];
            new_settings = SETTINGS_EDGE_NEW;
          end
          default: begin
            program_settings(64, 64, 32'd1, 32'd1);
            address = REG_CTRL;
            data = settings_ctrl[SETTINGS_EDGE_NEW];
            new_settings = SETTINGS_EDGE_NEW;
          end
        endcase
        old_settings = SETTINGS_EDGE_OLD;
        source.pause = 1;
        accepted = source.accepted;
        queue_settings_candidate(1, edge_offset <= 0 ? old_settings : new_settings);

        // The write is taken two axi_clk edges after it is posted, and the candidate one core_clk edge after
        // the pause ends
        @(posedge axi_clk);
        @(negedge core_clk);
        edge_write_done = 0;
        fork
          begin
            axi.write(address, data, 4'hF, 0, 0, done);
            edge_write_done = 1;
          end
        join_none
        repeat (edge_offset + 2) @(negedge core_clk);
        source.pause = 0;
        wait (source.accepted == accepted + 1);
        wait (edge_write_done);
        offset = source.last_accept - write_act_cycle;
        $display("COVER candidate taken %0d core_clk edges after a write to %s acted, with axi_bvalid %0d, expects the %s value",
                 offset, names[target], handshake_bvalid, edge_offset <= 0 ? "old" : "new");
        if (offset != edge_offset)
          fail($sformatf("settings: candidate taken %0d edges after the write to %s, the bench aimed at %0d", offset, names[target],
                         edge_offset));
        wait_results($sformatf("settings: candidate %0d edges after a write to %s", edge_offset, names[target]), 20000);
      end
    end
  endtask

  // Core reset alone
  task automatic core_reset_and_requeue(string why, bit requeue);
    $display("[cycle %0d] core reset: %s", cycle, why);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (requeue) queue_case();
    repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic check_settings_kept();
    check_register(REG_PICTURE, {6'd0, 10'(case_height), 5'd0, 11'(case_width)}, "PICTURE kept through a core reset");
    check_register(REG_STEP, case_step & 32'hFFFF, "STEP kept through a core reset");
    check_register(REG_CTRL, case_ctrl & 32'h3, "CTRL kept through a core reset");
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit done;
    longint offset;
    load_case("short");
    cycle_limit = 400000;
    power_on();
    program_case();

    // reset at random points, then send the case from the first cycle after release
    for (int i = 0; i < 3; i++) begin
      queue_case();
      offset = pick(0, 2 * case_passes() * tiles_of(case_width, case_height) * 512);
      wait_cycles(int'(offset));
      core_reset_and_requeue($sformatf("%0d cycles into the case", offset), 1);
      wait_results("case after a core reset", 60000);
      check_register(REG_CANDIDATES, case_candidates.size(), "CANDIDATES counted again from the reset");
      check_register(REG_PASSES, case_passes(), "PASSES counted again from the reset");
      check_settings_kept();
    end

    // sweep the reset over a candidate handshake, with probes waiting behind the case
    for (int k = 1; k <= 9; k++) begin
      @(negedge core_clk);
      queue_case();
      for (int v = 0; v < 3; v++) queue_probe(v, 3'(v));
      repeat (k - 1) @(negedge core_clk);
      core_reset_and_requeue($sformatf("%0d cycles after the candidates were queued", k), 1);
      wait_results("case after a core reset near a candidate handshake", 60000);
    end

    // sweep the reset over a result handshake
    for (int k = 0; k <= 4; k++) begin
      sink.hold_low = 1;
      queue_case();
      wait (res_valid === 1'b1);
      wait_cycles(3);
      @(negedge core_clk);
      sink.hold_low = 0;
      repeat (k) @(negedge core_clk);
      core_reset_and_requeue($sformatf("%0d cycles after res_ready was let go", k), 1);
      wait_results("case after a core reset near a result handshake", 60000);
    end

    // run an AXI write and read through a core reset
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          axi.write(REG_STEP, 32'h0000_0200 + k, 4'hF, k % 3, k % 2, done);
          if (!done) fail("AXI write dropped by a core reset");
          axi.read(REG_CANDIDATES, 0, value, done);
          if (!done) fail("AXI read dropped by a core reset");
        end
        begin
          repeat (k) @(negedge core_clk);
          core_reset_and_requeue($sformatf("%0d cycles into an AXI write", k), 0);
        end
      join
      check_register(REG_STEP, 32'h0000_0200 + k, "STEP written through a core reset");
    end
    write_register(REG_STEP, case_step);

    // read status and counters while the core reset is held
    queue_case();
    wait_cycles(1000);
    $display("[cycle %0d] core reset: held for 60 cycles", cycle);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    offset = cycle;
    wait_cycles(12);
    check_register(REG_STATUS, 32'h2, "STATUS during a core reset", 32'hB);
    check_register(REG_CANDIDATES, 0, "CANDIDATES during a core reset");
    check_register(REG_PASSES, 0, "PASSES during a core reset");
    while (cycle - offset < 60) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(12);
    check_register(REG_STATUS, 0, "STATUS after a core reset", 32'hB);
    check_register(REG_STALLS, 0, "STALLS after a core reset");
    check_register(REG_FILL_WAITS, 0, "FILL_WAITS after a core reset");

    // finish with a clean case
    run_case("case after the core resets", 60000);
  endtask

  // AXI reset alone
  task automatic check_axi_reset_values(string what);
    check_register(REG_CTRL, CTRL_RESET, {what, ": CTRL"});
    check_register(REG_STEP, STEP_RESET, {what, ": STEP"});
    check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, {what, ": STATUS"}, STATUS_AXI_RESET_SEEN);
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    bit done;
    int accepted;
    load_case("short");
    cycle_limit = 400000;
    power_on();
    program_case();

    // reset at random points of a case, with reads running
    for (int i = 0; i < 3; i++) begin
      int offset;
      accepted = source.accepted;
      queue_case();
      wait (source.accepted > accepted);
      offset = pick(0, case_passes() * tiles_of(case_width, case_height) * 512);
      fork
        begin
          wait_cycles(offset);
          $display("[cycle %0d] AXI reset: %0d cycles after the candidate was taken", cycle, offset);
          pulse_axi_reset();
        end
        begin
          for (int r = 0; r < 2000 && axi_rst_n; r++) begin
            axi.read(REG_STATUS, r % 3, value, done);
            if (!axi_rst_n) break;
            if (!done) fail("AXI read lost with no reset");
          end
        end
        begin
          // read from the first cycle after release
          @(negedge axi_rst_n);
          axi.read(REG_PICTURE, 0, value, done);
          if (!done || value !== PICTURE_RESET)
            fail($sformatf("PICTURE read from the first cycle after an AXI reset returned %h, expected %h", value, PICTURE_RESET));
        end
      join
      check_axi_reset_values("after an AXI reset during a case");
      write_register(REG_STATUS, STATUS_AXI_RESET_SEEN);
      check_register(REG_STATUS, 0, "STATUS[2] cleared after an AXI reset", STATUS_AXI_RESET_SEEN);
      wait_results("case through an AXI reset", 60000);
      program_case();
    end

    // sweep the reset over an AXI write in every AW and W order, then write from the first cycle after release
    for (int order = 0; order < 3; order++)
      for (int k = 0; k < 10; k++) begin
        bit done_after;
        fork
          axi.write(REG_STEP, 32'h0000_3000 + k, 4'hF, order, k % 3, done);
          begin
            repeat (2 + k) @(negedge core_clk);
            pulse_axi_reset();
          end
          begin
            @(negedge axi_rst_n);
            axi.write(REG_STEP, 32'h0000_4000 + k, 4'hF, (order + 1) % 3, 0, done_after);
          end
        join
        if (!done_after) fail("AXI write from the first cycle after an AXI reset was dropped");
        check_register(REG_STEP, 32'h0000_4000 + k, "STEP written from the first cycle after an AXI reset");
        check_register(REG_PICTURE, PICTURE_RESET, "PICTURE after an AXI reset during a write");
      end

    // sweep the reset over an AXI read, then read from the first cycle after release
    for (int k = 0; k < 10; k++) begin
      logic [31:0] value_after;
      bit done_after;
      fork
        axi.read(REG_ID, k % 3, value, done);
        begin
          repeat (2 + k) @(negedge core_clk);
          pulse_axi_reset();
        end
        begin
          @(negedge axi_rst_n);
          axi.read(REG_ID, 0, value_after, done_after);
        end
      join
      if (done && value !== ID_VALUE) fail($sformatf("ID read before an AXI reset returned %h", value));
      if (!done_after || value_after !== ID_VALUE)
        fail($sformatf("ID read from the first cycle after an AXI reset returned %h (completed %0d)", value_after, done_after));
    end

    // sweep the reset over the cycles after a candidate handshake
    for (int k = 0; k < 6; k++) begin
      program_case();
      accepted = source.accepted;
      queue_case();
      wait (source.accepted > accepted);
      repeat (k) @(negedge core_clk);
      $display("[cycle %0d] AXI reset: %0d cycles after a candidate handshake", cycle, k);
      pulse_axi_reset();
      check_axi_reset_values("after an AXI reset behind a candidate");
      wait_results("case through an AXI reset after its handshake", 60000);
    end

    // finish with a clean case
    program_case();
    run_case("case after the AXI resets", 60000);
  endtask

  // Both resets
  task automatic test_reset_both();
    logic [31:0] value;
    bit done;
    int core_ahead, offset;
    load_case("short");
    cycle_limit = 400000;
    power_on();

    for (int i = 0; i < 8; i++) begin
      program_case();
      queue_case();
      offset = pick(0, case_passes() * tiles_of(case_width, case_height) * 600);
      core_ahead = i < 2 ? 0 : (i % 2 == 0 ? 1 : -1) * (i / 2);
      wait_cycles(offset);
      $display("[cycle %0d] both resets: %0d cycles into the case, core reset ahead by %0d cycles", cycle, offset, core_ahead);
      fork
        begin
          @(negedge core_clk);
          repeat (core_ahead < 0 ? -core_ahead : 0) @(negedge core_clk);
          core_rst_n = 1'b0;
          @(negedge core_clk);
          queue_probe(i, 3'(i % 7));
          repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          @(negedge core_clk);
          repeat (core_ahead > 0 ? core_ahead : 0) @(negedge core_clk);
          axi_rst_n = 1'b0;
          repeat (2 * AXI_RESET_CYCLES) @(negedge core_clk);
          axi_rst_n = 1'b1;
        end
        begin
          // read from the first cycle after the AXI release
          @(negedge axi_rst_n);
          axi.read(REG_STATUS, 0, value, done);
          if (!done || !value[2]) fail($sformatf("STATUS right after both resets reads %h, expected bit 2 set", value));
        end
      join
      wait_results("probe after both resets", 20000);
      check_register(REG_PICTURE, PICTURE_RESET, "PICTURE after both resets");
      check_axi_reset_values("after both resets");
      check_register(REG_STATUS, STATUS_AXI_RESET_SEEN, "STATUS after both resets and the probe");
      check_register(REG_CANDIDATES, 1, "CANDIDATES after both resets and the probe");
      check_register(REG_PASSES, 0, "PASSES after both resets and the probe");
      write_register(REG_STATUS, STATUS_AXI_RESET_SEEN);
    end

    program_case();
    run_case("case after both resets", 60000);
  endtask

  // select the run
  localparam string TESTS [10] = '{"workload", "refine", "reject", "edges", "short", "stall", "registers", "reset_core",
                                   "reset_axi", "reset_both"};

  initial begin
    bit known;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed_value)) ;
    random_state = 32'h9E37_79B9 ^ 32'(seed_value * 7919);
    if (random_state == 0) random_state = 1;
    dma.random_state = random_state ^ 32'h1111_1111;
    source.random_state = random_state ^ 32'h2222_2222;
    sink.random_state = random_state ^ 32'h3333_3333;
    known = 0;
    foreach (TESTS[i]) if (TESTS[i] == test_name) known = 1;
    $display("[cycle 0] test %s, seed %0d", test_name, seed_value);
    if (!known) begin
      fail({"unknown test ", test_name});
      finish_bench();
    end
  end

  // Each test runs in its own process, which keeps the simulator's code for each one small
  initial begin
    #0.1;
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "refine" || test_name == "reject" || test_name == "edges" || test_name == "short") begin
      test_plain(test_name);
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "stall") begin
      test_stall();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "registers") begin
      test_registers();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_bench();
    end
  end

endmodule
