// Port register slice

module gme_port_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The main entry drives out_valid and out_data. The skid entry takes an item that arrives
  // while the main entry is occupied and not leaving, and in_ready falls while it is full.
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             main_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // detect transfers
  assign take = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  // refill main entry from skid entry first
  assign main_load = main_free && (skid_valid || take);
  assign skid_valid_next = !main_free && (skid_valid || take);

  // track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= main_load || !main_free;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Each entry loads whenever it could take an item, whether or not one arrives, so that
  // in_valid reaches only the three control flops and the gates' enables come from flops.
  // A word loaded without its valid bit is never offered.
  gme_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  gme_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
