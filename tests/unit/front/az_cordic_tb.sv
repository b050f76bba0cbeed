// ----------------------------------------------------------------------------
// az_cordic_tb.sv
// Exhaustive phase check of az_cordic
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module az_cordic_tb #(
  parameter int PHASOR_W = 12
);

  localparam int LATENCY = 9;
  localparam int PHASES  = 1 << 16;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [15:0]                phase = '0;
  logic signed [PHASOR_W-1:0] cosine;
  logic signed [PHASOR_W-1:0] sine;

  logic [2*PHASOR_W-1:0] expected [PHASES];

  always #3.76 clk = ~clk;

  az_cordic #(
    .PHASOR_W(PHASOR_W)
  ) dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .enable (1'b1),
    .phase  (phase),
    .cos_out(cosine),
    .sin_out(sine)
  );

  initial begin
    string path;
    int    errors;
    int    checked;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, expected);

    errors  = 0;
    checked = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Inputs change and outputs are read on the falling edge. The phase
    // sampled at rising edge e is on the outputs after edge e + LATENCY - 1.
    for (int edge_index = 0; edge_index < PHASES + LATENCY; edge_index++) begin
      phase = 16'(edge_index);
      @(posedge clk);
      @(negedge clk);
      if (edge_index >= LATENCY - 1 && edge_index - (LATENCY - 1) < PHASES) begin
        int index;
        index = edge_index - (LATENCY - 1);
        checked++;
        if ({cosine, sine} !== expected[index]) begin
          errors++;
          if (errors <= 10) begin
            $display("phase %04x: got (%0d, %0d), expected %h", index[15:0], cosine, sine, expected[index]);
          end
        end
      end
    end

    $display("PHASOR_W %0d: %0d phases checked, %0d mismatches", PHASOR_W, checked, errors);
    if (errors != 0 || checked != PHASES) begin
      $error("CORDIC check failed");
    end
    $finish;
  end

endmodule
