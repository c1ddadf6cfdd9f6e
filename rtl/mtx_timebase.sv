module mtx_timebase
  import mtx_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] prescale,
  input  logic       stop,
  output logic [6:0] tick,
  output logic       tick_pulse,
  output logic [7:0] cycle_count
);

  logic [7:0] prescaler;
  logic       wrap;

  // a lowered prescale takes effect at once, hence >= rather than ==
  assign wrap = prescaler >= prescale - 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescaler <= '0;
      tick <= '0;
      tick_pulse <= 1'b0;
    end else begin
      tick_pulse <= 1'b0;
      if (!stop) begin
        if (wrap) begin
          prescaler <= '0;
          tick <= tick + 7'd1;
          tick_pulse <= 1'b1;
        end else begin
          prescaler <= prescaler + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

endmodule
