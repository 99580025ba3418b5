// Core side of the two handshakes with the register bank, and every synchronizer between
// clk and pclk. The core fetches the committed configuration after each reset and whenever
// fetch_due is seen set, and sends its sticky event bits to the bank as a held word.
// Both the configuration and the event word cross without synchronizers: each is held
// still by its handshake while the other side samples it.
module rmsc_cdc (
  input  logic                clk,
  input  logic                rst,
  input  logic                pclk,

  input  logic [4:0]          ev_in,
  output rmsc_pkg::rmsc_cfg_t cfg_fetched,
  output logic                cfg_ready,

  output logic                fetch_req_sync,
  input  logic                fetch_ack,
  input  logic                fetch_due,
  input  rmsc_pkg::rmsc_cfg_t cfg_committed,

  output logic                event_req_sync,
  output logic [4:0]          event_word,
  input  logic                event_ack
);

  // synchronizers into clk
  logic fetch_ack_sync;
  logic fetch_due_sync;
  logic event_ack_sync;

  rmsc_sync u_fetch_ack_sync (
    .clk (clk),
    .d   (fetch_ack),
    .q   (fetch_ack_sync)
  );

  rmsc_sync u_fetch_due_sync (
    .clk (clk),
    .d   (fetch_due),
    .q   (fetch_due_sync)
  );

  rmsc_sync u_event_ack_sync (
    .clk (clk),
    .d   (event_ack),
    .q   (event_ack_sync)
  );

  // synchronizers into pclk
  logic fetch_req;
  logic event_req;

  rmsc_sync u_fetch_req_sync (
    .clk (pclk),
    .d   (fetch_req),
    .q   (fetch_req_sync)
  );

  rmsc_sync u_event_req_sync (
    .clk (pclk),
    .d   (event_req),
    .q   (event_req_sync)
  );

  // settling time after reset
  // Our reset can cut a request to a short pulse that the bank's synchronizer still
  // catches, and the bank then acknowledges it up to two pclk periods later. Both
  // handshakes wait 31 cycles (29 ns) after reset before they look at the acknowledge, so
  // such a late acknowledge is never taken as the answer to a new request. This covers
  // pclk periods up to about 13 ns.
  localparam logic [4:0] SETTLE_CYCLES = 5'd31;

  logic [4:0] settle_count;
  logic       settled;

  assign settled = settle_count == SETTLE_CYCLES;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 5'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // fetch handshake
  typedef enum logic [1:0] {
    FETCH_SETTLE,
    FETCH_IDLE,
    FETCH_WAIT_ACK,
    FETCH_WAIT_RELEASE
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         capture;

  assign capture = fetch_state == FETCH_WAIT_ACK && fetch_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_SETTLE;
      fetch_req <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_SETTLE: begin
          if (settled && !fetch_ack_sync) begin
            fetch_req <= 1'b1;
            fetch_state <= FETCH_WAIT_ACK;
          end
        end
        FETCH_IDLE: begin
          if (fetch_due_sync) begin
            fetch_req <= 1'b1;
            fetch_state <= FETCH_WAIT_ACK;
          end
        end
        FETCH_WAIT_ACK: begin
          if (fetch_ack_sync) begin
            fetch_req <= 1'b0;
            cfg_ready <= 1'b1;
            fetch_state <= FETCH_WAIT_RELEASE;
          end
        end
        default: begin
          if (!fetch_ack_sync) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // fetched copy, the receiving end of the configuration crossing
  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_fetched <= cfg_committed;
    end
  end

  // event handshake
  typedef enum logic [1:0] {
    EVENT_SETTLE,
    EVENT_IDLE,
    EVENT_WAIT_ACK,
    EVENT_WAIT_RELEASE
  } event_state_t;

  event_state_t event_state;
  logic [4:0]   event_pending;
  logic         move;

  assign move = event_state == EVENT_IDLE && event_pending != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_state <= EVENT_SETTLE;
      event_req <= 1'b0;
      event_pending <= 5'd0;
    end else begin
      if (move) begin
        event_pending <= ev_in;
      end else begin
        event_pending <= event_pending | ev_in;
      end
      case (event_state)
        EVENT_SETTLE: begin
          if (settled && !event_ack_sync) begin
            event_state <= EVENT_IDLE;
          end
        end
        EVENT_IDLE: begin
          if (move) begin
            event_req <= 1'b1;
            event_state <= EVENT_WAIT_ACK;
          end
        end
        EVENT_WAIT_ACK: begin
          if (event_ack_sync) begin
            event_req <= 1'b0;
            event_state <= EVENT_WAIT_RELEASE;
          end
        end
        default: begin
          if (!event_ack_sync) begin
            event_state <= EVENT_IDLE;
          end
        end
      endcase
    end
  end

  // Held event word, the sending end of the event crossing. It has no reset, because the
  // bank may still sample it for a request that our reset has just dropped.
  always_ff @(posedge clk) begin
    if (move) begin
      event_word <= event_pending;
    end
  end

  event_word_held: assert property (@(posedge clk)
    event_req |=> $stable(event_word));

endmodule
