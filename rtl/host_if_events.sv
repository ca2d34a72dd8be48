// Event queue that merges the event ports by fixed priority, port 0 first.
module host_if_events #(
  parameter int PORTS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   host_stream_rst,

  input  logic [PORTS-1:0]       port_valid,
  input  logic [PORTS-1:0][27:0] port_event,   // code, block, detail
  output logic [PORTS-1:0]       port_ready,

  output logic                   head_valid,
  output logic [27:0]            head_event,
  input  logic                   pop,
  output logic                   nearly_full
);

  import qkd_pkg::*;

  // The ring holds up to four pending events and the last four sent ones.
  // Pointers count events since the core reset, and the REPLAY event
  // carries the number of the first one sent again.
  logic [7:0]  wr_ptr;
  logic [7:0]  rd_ptr;
  logic [7:0]  pending;
  logic [2:0]  sent;           // sent events kept for a replay
  logic        push;
  logic [27:0] push_event;

  assign pending = wr_ptr - rd_ptr;

  // Nothing is taken during a host reset, and the ports hold their events.
  always_comb begin
    port_ready = '0;
    push_event = port_event[0];
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (port_valid[p]) begin
        port_ready = '0;
        port_ready[p] = (pending < 8'd4) && !host_stream_rst;
        push_event = port_event[p];
      end
    end
  end

  assign push        = (port_ready != '0);
  assign nearly_full = (pending >= 8'd3);

  // POP REGISTER
  // The pop follows the output FIFO's ready, which the host reset clears
  // without regard to this clock. It is taken into one flop first, so that
  // a pop at the reset counts either whole or not at all.
  logic pop_q;
  logic replay_due;
  logic [2:0] replay_count;
  logic [7:0] rd_after;
  logic [2:0] sent_after;
  logic entry_pop;

  assign entry_pop  = pop_q && !replay_due;
  assign rd_after   = rd_ptr + 8'(entry_pop);
  assign sent_after = (entry_pop && sent != 3'd4) ? sent + 3'd1 : sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop && !host_stream_rst;
    end
  end

  assign head_valid = !pop_q && (replay_due || pending != '0);

  // REPLAY AFTER A HOST RESET
  // The host output FIFO is cleared with the host, so the read pointer steps
  // back over the last sent events and a REPLAY event goes ahead of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      sent         <= '0;
      replay_due   <= 1'b0;
      replay_count <= '0;
    end else if (host_stream_rst) begin
      rd_ptr       <= rd_after - 8'(sent_after);
      sent         <= '0;
      replay_due   <= 1'b1;
      if (!replay_due || sent_after != '0) begin
        replay_count <= sent_after;
      end
    end else begin
      wr_ptr <= wr_ptr + 8'(push);
      rd_ptr <= rd_after;
      sent   <= sent_after;
      if (pop_q && replay_due) begin
        replay_due <= 1'b0;
      end
    end
  end

  // ENTRIES
  logic [27:0] entry [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    qkd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (wr_ptr[2:0] == e)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [27:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_event;
    end

    assign entry[e] = value;
  end

  assign head_event = replay_due ? {EV_REPLAY, rd_ptr, 13'd0, replay_count} : entry[rd_ptr[2:0]];

endmodule
