module rbs_link_follower (
  input  logic clk,
  input  logic rst_n,
  input  logic idle,
  input  logic ready,
  input  logic leader_up_async,
  output logic follower_up,
  output logic link_stop,
  output logic link_clear,
  output logic link_up
);

  localparam int CLEAR_CYCLES = 8;

  typedef enum logic [1:0] {
    FOLLOWER_CLEAR,
    FOLLOWER_WAIT,
    FOLLOWER_UP,
    FOLLOWER_DRAIN
  } follower_state_t;

  follower_state_t state;
  logic            leader_seen;
  logic            leader_was_low;
  logic [2:0]      count;

  rbs_sync_cell u_leader_sync (
    .clk (clk),
    .d   (leader_up_async),
    .q   (leader_seen)
  );

  // A reset of this side stops it and lowers follower_up at once but leaves
  // link_clear low, so the crossing pointers hold while the leader may still
  // read them. The clear follows in the drain once the leader is seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FOLLOWER_DRAIN;
      count <= '0;
      follower_up <= 1'b0;
      link_stop <= 1'b1;
      link_clear <= 1'b0;
      link_up <= 1'b0;
    end else begin
      case (state)
        FOLLOWER_UP: begin
          if (!leader_seen) begin
            state <= FOLLOWER_DRAIN;
            link_stop <= 1'b1;
            link_up <= 1'b0;
          end
        end
        FOLLOWER_DRAIN: begin
          if (idle && leader_was_low) begin
            state <= FOLLOWER_CLEAR;
            count <= '0;
            link_clear <= 1'b1;
          end
        end
        FOLLOWER_CLEAR: begin
          count <= count + 3'd1;
          if (count == 3'(CLEAR_CYCLES - 1)) begin
            state <= FOLLOWER_WAIT;
            follower_up <= 1'b0;
          end
        end
        default: begin
          if (leader_was_low && leader_seen && ready) begin
            state <= FOLLOWER_UP;
            follower_up <= 1'b1;
            link_up <= 1'b1;
            link_stop <= 1'b0;
            link_clear <= 1'b0;
          end
        end
      endcase
    end
  end

  // After a reset of this side the leader may still be up from before it,
  // with its pointers not cleared, so only a rising edge that follows a low
  // level seen since then counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_was_low <= 1'b0;
    end else if (state == FOLLOWER_UP) begin
      leader_was_low <= 1'b0;
    end else if (!leader_seen) begin
      leader_was_low <= 1'b1;
    end
  end

  // protocol checks
  up_after_leader : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(link_up) |-> $past(leader_seen) && $past(leader_was_low));
  up_only_when_open : assert property (@(posedge clk) disable iff (!rst_n)
    link_up |-> follower_up && !link_stop && !link_clear);
  clear_only_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(link_clear) |-> $past(idle) && $past(link_stop));
  down_after_clear : assert property (@(posedge clk) disable iff (!rst_n)
    $fell(follower_up) |-> $past(link_clear) && $past(link_clear, CLEAR_CYCLES));

endmodule
