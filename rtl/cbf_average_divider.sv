// ----------------------------------------------------------------
// cbf_average_divider.sv  Sequential divider for the SNR averages
// ----------------------------------------------------------------
module cbf_average_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [17:0] numerator,
  input  logic [9:0]  denominator,
  output logic        done,
  output logic [7:0]  quotient
);

  // The caller keeps the numerator below 256 times the denominator, so eight quotient bits suffice
  logic        running;
  logic [2:0]  step;
  logic [17:0] remainder;
  logic [9:0]  divisor;
  logic [18:0] trial;

  always_comb begin
    trial = {1'b0, remainder} - ({9'd0, divisor} << step);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      done     <= 1'b0;
      step     <= 3'd0;
      quotient <= 8'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running   <= 1'b1;
        step      <= 3'd7;
        quotient  <= 8'd0;
        remainder <= numerator;
        divisor   <= denominator;
      end else if (running) begin
        if (!trial[18]) begin
          remainder      <= trial[17:0];
          quotient[step] <= 1'b1;
        end
        step <= step - 3'd1;
        if (step == 3'd0) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
