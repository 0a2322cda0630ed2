// Gearing reset sequence

module lnic_link_phy_gear_reset #(
  parameter int STEP_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic eclk_stop,
  output logic gear_reset,
  output logic busy
);

  typedef enum logic [1:0] {
    RESET_RUNNING,
    RESET_STOPPED,
    RELEASED_STOPPED,
    RUNNING
  } step_e;

  typedef logic [$clog2(STEP_CYCLES)-1:0] count_t;

  step_e  step;
  count_t count;
  logic   last_count;

  // Mark the control registers for the routed crossing check. It accepts a core register on a
  // gearbox reset only when the same sequencer also stops that gearbox's edge clock.
  (* keep, lnic_gear_stop *)  logic stop_level;
  (* keep, lnic_gear_reset *) logic reset_level;

  assign eclk_stop  = stop_level;
  assign gear_reset = reset_level;

  assign last_count = count == count_t'(STEP_CYCLES - 1);

  // Reset the dividers and DDR cells with the edge clock running, stop it, release the reset,
  // then restart it. Every divider and DDR cell then sees its first edge together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= RESET_RUNNING;
      count       <= '0;
      stop_level  <= 1'b0;
      reset_level <= 1'b1;
      busy        <= 1'b1;
    end else if (start) begin
      step        <= RESET_RUNNING;
      count       <= '0;
      stop_level  <= 1'b0;
      reset_level <= 1'b1;
      busy        <= 1'b1;
    end else if (step != RUNNING) begin
      count <= last_count ? '0 : count + 1'b1;
      if (last_count) begin
        unique case (step)
          RESET_RUNNING: begin
            step        <= RESET_STOPPED;
            stop_level  <= 1'b1;
          end
          RESET_STOPPED: begin
            step        <= RELEASED_STOPPED;
            reset_level <= 1'b0;
          end
          RELEASED_STOPPED: begin
            step        <= RUNNING;
            stop_level  <= 1'b0;
          end
          default: ;
        endcase
      end
    end else begin
      busy <= 1'b0;
    end
  end

endmodule
