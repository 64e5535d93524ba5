// Reset handshake of one side of the L2 link's crossing FIFOs.
// On a reset of either domain both sides stop pushing and popping, clear their
// FIFO pointers once the other side has stopped, and run again once both have
// cleared and both resets are released. The core side leads: it moves from
// phase to phase once the fabric side shows the phase before, and the fabric
// side takes every phase from the core side. Everything from the other domain
// arrives through two-flop synchronizers, and the FIFO flops of this side are
// cleared by the clear register only.
module mslsu_l2_handshake #(
  parameter bit LEADS = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,

  // From and to the other domain, register to synchronizer
  input  logic       other_shown,
  input  logic [1:0] other_phase,
  output logic       shown,
  output logic [1:0] phase,

  // This side of both FIFOs
  output logic       running,
  output logic       clear,
  output logic       hold,
  output logic       stopped,
  output logic       other_reset
);

  // Gray-coded phases, one bit changes per step
  localparam logic [1:0] RUNNING = 2'b00;
  localparam logic [1:0] STOPPED = 2'b01;
  localparam logic [1:0] CLEARING = 2'b11;
  localparam logic [1:0] RELEASED = 2'b10;

  // Synchronizers
  logic own_reset;
  logic [1:0] seen;

  mslsu_sync u_own_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(~rst_n),
    .q(own_reset)
  );

  mslsu_sync u_other_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(other_shown),
    .q(other_reset)
  );

  mslsu_sync #(
    .WIDTH(2)
  ) u_phase_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(other_phase),
    .q(seen)
  );

  // Next phase
  logic       request;
  logic [1:0] phase_next;
  logic       restart;
  logic       restart_next;

  assign request = own_reset | other_reset;

  // An unknown phase after power-up is taken as STOPPED by the default arm.
  // Every value from there on is reached through the steps above it.
  always_comb begin
    phase_next = phase;
    if (LEADS) begin
      case (phase)
        RUNNING: begin
          if (request) begin
            phase_next = STOPPED;
          end
        end
        STOPPED: begin
          if (seen == STOPPED) begin
            phase_next = CLEARING;
          end
        end
        CLEARING: begin
          if (!request && seen == CLEARING) begin
            phase_next = RELEASED;
          end
        end
        RELEASED: begin
          if (seen == RELEASED) begin
            phase_next = RUNNING;
          end
        end
        default: begin
          phase_next = STOPPED;
        end
      endcase
    end else begin
      phase_next = seen;
    end
  end

  // A following side that sees a reset while it runs or has released stays
  // stopped until the next round has cleared the FIFOs, and shows that to the
  // leading side as a reset. Its own reset may have cost the L2 its queue,
  // and requests from before a core reset may still be in the request FIFO.
  assign restart_next = !LEADS && (restart || request) && (phase_next == RUNNING || phase_next == RELEASED);

  always_ff @(posedge clk) begin
    phase <= phase_next;
    clear <= phase_next == CLEARING;
    restart <= restart_next;
  end

  // The leading side shows its reset straight from the reset synchronizer, so
  // the following side stops popping two of its own cycles after the pin.
  if (LEADS) begin : g_lead_shown
    assign shown = ~rst_n;
  end else begin : g_follow_shown
    always_ff @(posedge clk) begin
      shown <= own_reset | restart_next;
    end
  end

  assign running = phase == RUNNING && !request && !restart;
  assign hold = phase[1];
  assign stopped = phase != RUNNING;

endmodule
