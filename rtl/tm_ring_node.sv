// Register ring node

module tm_ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic ring_reset,
  output logic ring_req,
  output logic [15:0] ring_addr,
  output logic [31:0] ring_wdata,
  output logic ring_write,
  input  logic core_ack,
  input  logic [31:0] core_rdata,
  input  logic [1:0] core_status,
  input  logic core_reset
);

  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_CORE_RESET = 2'b11;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_START,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  logic rst_port;
  logic rst;
  logic ack_seen;
  logic core_in_reset;

  logic in_valid;
  logic [7:0] in_data;
  logic aligned;
  logic [2:0] byte_index;
  logic header;
  logic header_request;
  logic header_take;
  logic [7:0] header_forward;
  logic forwarding;
  node_state_t node_state;

  logic frame_write;
  logic [1:0][7:0] frame_addr;
  logic [3:0][7:0] frame_data;
  logic [1:0] frame_status;
  logic capture;
  logic handshake_start;
  logic hold_gclk;

  logic [2:0] send_index;
  logic [7:0] send_byte;

  // Ring reset, and the core side seen through synchronizers
  tm_reset_sync u_reset_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst_port(rst_port),
    .rst(rst)
  );

  assign ring_reset = rst;

  tm_sync #(.STAGES(2)) u_sync_ack (
    .clk(ring_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  tm_sync #(.STAGES(2)) u_sync_core_reset (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_in_reset)
  );

  // Input register at the pins. It has no reset, so that the node can tell
  // during its reset whether a frame is still arriving.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // Drop the rest of a frame cut by the reset, up to the next gap
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      aligned <= ~in_valid;
    end else if (~in_valid) begin
      aligned <= 1'b1;
    end
  end

  // Classify a frame by its header
  assign header = in_valid & aligned & (byte_index == 3'd0);
  assign header_request = (in_data[7:6] == TYPE_WRITE) | (in_data[7:6] == TYPE_READ);
  assign header_take = header_request & (in_data[3:0] == 4'd0);
  assign header_forward = header_request ? {in_data[7:4], in_data[3:0] - 4'd1} : in_data;

  // Track the byte position; a gap ends the frame
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      byte_index <= 3'd0;
      forwarding <= 1'b0;
    end else if (~in_valid | ~aligned) begin
      byte_index <= 3'd0;
    end else begin
      if (byte_index == 3'd6) begin
        byte_index <= 3'd0;
      end else begin
        byte_index <= byte_index + 3'd1;
      end
      // A frame that arrives while the node is busy is dropped
      if (header) begin
        forwarding <= (node_state == NODE_IDLE) & ~header_take;
      end
    end
  end

  // Collect a request addressed to this node
  always_ff @(posedge ring_clk) begin
    if (header & (node_state == NODE_IDLE) & header_take) begin
      frame_write <= in_data[7:6] == TYPE_WRITE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid & (node_state == NODE_RECEIVE)) begin
      if (byte_index == 3'd1) begin
        frame_addr[0] <= in_data;
      end
      if (byte_index == 3'd2) begin
        frame_addr[1] <= in_data;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_frame_data
    always_ff @(posedge ring_clk) begin
      if (capture & ~frame_write) begin
        frame_data[b] <= core_rdata[8*b +: 8];
      end else if (in_valid & (node_state == NODE_RECEIVE) & (byte_index == 3'(b + 3))) begin
        frame_data[b] <= in_data;
      end
    end
  end

  // Carry the request across to the core and wait for its answer
  assign handshake_start = (node_state == NODE_START) & ~core_in_reset & ~ack_seen;
  assign capture = (node_state == NODE_WAIT) & ack_seen;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      node_state <= NODE_IDLE;
      ring_req <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (header & header_take) begin
            node_state <= NODE_RECEIVE;
          end
        end
        NODE_RECEIVE: begin
          if (~in_valid) begin
            node_state <= NODE_IDLE;
          end else if (byte_index == 3'd6) begin
            node_state <= NODE_START;
          end
        end
        NODE_START: begin
          if (core_in_reset) begin
            node_state <= NODE_SEND;
          end else if (~ack_seen) begin
            node_state <= NODE_WAIT;
            ring_req <= 1'b1;
          end
        end
        NODE_WAIT: begin
          if (ack_seen | core_in_reset) begin
            node_state <= NODE_SEND;
            ring_req <= 1'b0;
          end
        end
        NODE_SEND: begin
          if (send_index == 3'd6) begin
            node_state <= NODE_IDLE;
            send_index <= 3'd0;
          end else begin
            send_index <= send_index + 3'd1;
          end
        end
        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      frame_status <= core_status;
    end else if (((node_state == NODE_START) | (node_state == NODE_WAIT)) & core_in_reset) begin
      frame_status <= STATUS_CORE_RESET;
    end
  end

  // Held request data; it loads only when the request level rises
  tm_clock_gate u_cg_hold (
    .clk(ring_clk),
    .enable(handshake_start),
    .scan_en(scan_en),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    ring_addr <= frame_addr;
    ring_wdata <= frame_data;
    ring_write <= frame_write;
  end

  // Response frame
  always_comb begin
    case (send_index)
      3'd0: send_byte = {TYPE_RESPONSE, frame_status, 4'd0};
      3'd1: send_byte = frame_addr[0];
      3'd2: send_byte = frame_addr[1];
      3'd3: send_byte = frame_data[0];
      3'd4: send_byte = frame_data[1];
      3'd5: send_byte = frame_data[2];
      default: send_byte = frame_data[3];
    endcase
  end

  // Output register: the response, or a forwarded byte two cycles after it arrived
  always_ff @(posedge ring_clk) begin
    if (rst_port) begin
      ring_out_valid <= 1'b0;
    end else if (node_state == NODE_SEND) begin
      ring_out_valid <= 1'b1;
    end else if (header) begin
      ring_out_valid <= (node_state == NODE_IDLE) & ~header_take;
    end else begin
      ring_out_valid <= in_valid & forwarding;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_SEND) begin
      ring_out_data <= send_byte;
    end else if (header) begin
      ring_out_data <= header_forward;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
