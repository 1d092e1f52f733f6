module rbs_link_leader (
  input  logic clk,
  input  logic rst_n,
  input  logic follower_up_async,
  output logic leader_up,
  output logic link_clear,
  output logic link_up
);

  localparam int CLEAR_CYCLES = 8;
  localparam int RETRY_CYCLES = 64;

  typedef enum logic [1:0] {
    LEADER_WAIT_LOW,
    LEADER_CLEAR,
    LEADER_WAIT_UP,
    LEADER_UP
  } leader_state_t;

  leader_state_t state;
  logic          follower_seen;
  logic [5:0]    count;

  rbs_sync_cell u_follower_sync (
    .clk (clk),
    .d   (follower_up_async),
    .q   (follower_seen)
  );

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LEADER_WAIT_LOW;
      count <= '0;
      leader_up <= 1'b0;
      link_up <= 1'b0;
    end else begin
      case (state)
        LEADER_WAIT_LOW: begin
          if (!follower_seen) begin
            state <= LEADER_CLEAR;
            count <= '0;
          end
        end
        LEADER_CLEAR: begin
          count <= count + 6'd1;
          if (follower_seen) begin
            // follower_up rose during the clear: an answer to an edge that
            // this side has withdrawn, so wait for it to fall and clear again
            state <= LEADER_WAIT_LOW;
          end else if (count == 6'(CLEAR_CYCLES - 1)) begin
            state <= LEADER_WAIT_UP;
            count <= '0;
            leader_up <= 1'b1;
          end
        end
        LEADER_WAIT_UP: begin
          count <= count + 6'd1;
          if (follower_seen) begin
            state <= LEADER_UP;
            link_up <= 1'b1;
          end else if (count == 6'(RETRY_CYCLES - 1)) begin
            // a follower reset while this side waited gets a fresh rising edge
            state <= LEADER_WAIT_LOW;
            leader_up <= 1'b0;
          end
        end
        default: begin
          if (!follower_seen) begin
            state <= LEADER_WAIT_LOW;
            leader_up <= 1'b0;
            link_up <= 1'b0;
          end
        end
      endcase
    end
  end

  // A reset of this side leaves link_clear low, so the crossing pointers
  // hold while the other side may still read them. The clear then lasts
  // from the clear phase until the link is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_clear <= 1'b0;
    end else if (state == LEADER_WAIT_LOW && !follower_seen) begin
      link_clear <= 1'b1;
    end else if (state == LEADER_WAIT_UP && follower_seen) begin
      link_clear <= 1'b0;
    end
  end

  // protocol checks
  up_after_follower : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(link_up) |-> $past(follower_seen) && $past(leader_up));
  up_only_when_raised : assert property (@(posedge clk) disable iff (!rst_n)
    link_up |-> leader_up && !link_clear);
  raise_after_clear : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(leader_up) |-> $past(link_clear) && $past(link_clear, CLEAR_CYCLES) && !$past(follower_seen));
  clear_when_follower_down : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(link_clear) |-> !$past(follower_seen));

endmodule
