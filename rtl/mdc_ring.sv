// Ring node and register bridge

module mdc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_ok
);

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE    = 2'd1;
  localparam logic [1:0] STATUS_FAILED  = 2'd2;

  typedef enum logic [2:0] {
    STATE_START,
    STATE_IDLE,
    STATE_FORWARD,
    STATE_COMMAND,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_REPLY_COMMAND,
    STATE_REPLY_DATA
  } node_state_t;

  // ring half
  logic        in_valid;
  logic [31:0] in_data;
  logic        previous_valid;
  logic        first_word;
  logic        for_node;
  logic [31:0] forward_command;

  node_state_t state;
  node_state_t state_next;
  logic        request;
  logic        request_next;
  logic        reply_failed;
  logic        reply_failed_next;
  logic        out_valid;
  logic        out_valid_next;
  logic [31:0] out_data;
  logic [31:0] out_data_next;

  logic        command_load;
  logic        command_clock;
  logic [29:0] command_register;
  logic        data_load;
  logic        answer_load;
  logic        data_enable;
  logic        data_clock;
  logic [31:0] data_register;

  logic        acknowledge_synced;
  logic        core_active;

  // core half
  logic        request_synced;
  logic        acknowledge;
  logic        capture_clock;
  logic [31:0] core_read_data;
  logic        core_ok;

  // Register the input port without reset, together with the previous valid
  // bit, so a burst that straddles the end of a ring reset is never taken
  // for a new request.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    previous_valid <= in_valid;
  end

  // frame the burst
  assign first_word = in_valid & !previous_valid;
  assign for_node = (in_data[31:30] == STATUS_REQUEST) && (in_data[23:16] == 8'd0);

  // count down the hops of a request
  always_comb begin
    forward_command = in_data;
    if (in_data[31:30] == STATUS_REQUEST) begin
      forward_command[23:16] = in_data[23:16] - 8'd1;
    end
  end

  // synchronize acknowledge and core reset
  mdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Reset to "core in reset" so that no request is raised before the core
  // state has been seen.
  mdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_active_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_active)
  );

  // step the node
  always_comb begin
    state_next = state;
    request_next = request;
    reply_failed_next = reply_failed;
    out_valid_next = 1'b0;
    out_data_next = '0;
    command_load = 1'b0;
    data_load = 1'b0;
    answer_load = 1'b0;

    case (state)
      // ignore the word taken in the last cycle of reset
      STATE_START: begin
        state_next = STATE_IDLE;
      end

      STATE_IDLE: begin
        if (first_word && for_node) begin
          command_load = 1'b1;
          state_next = STATE_COMMAND;
        end else if (first_word) begin
          out_valid_next = 1'b1;
          out_data_next = forward_command;
          state_next = STATE_FORWARD;
        end
      end

      STATE_FORWARD: begin
        out_valid_next = in_valid;
        out_data_next = in_valid ? in_data : '0;
        state_next = STATE_IDLE;
      end

      STATE_COMMAND: begin
        data_load = in_valid;
        state_next = in_valid ? STATE_REQUEST : STATE_IDLE;
      end

      STATE_REQUEST: begin
        if (!core_active) begin
          reply_failed_next = 1'b1;
          state_next = STATE_REPLY_COMMAND;
        end else if (!acknowledge_synced) begin
          request_next = 1'b1;
          state_next = STATE_WAIT;
        end
      end

      // An acknowledge seen together with the core reset still means that
      // the core finished the access before its reset.
      STATE_WAIT: begin
        if (acknowledge_synced) begin
          request_next = 1'b0;
          reply_failed_next = !core_ok;
          answer_load = core_ok & !command_register[29];
          state_next = STATE_REPLY_COMMAND;
        end else if (!core_active) begin
          request_next = 1'b0;
          reply_failed_next = 1'b1;
          state_next = STATE_REPLY_COMMAND;
        end
      end

      STATE_REPLY_COMMAND: begin
        out_valid_next = 1'b1;
        out_data_next = {reply_failed ? STATUS_FAILED : STATUS_DONE, command_register};
        state_next = STATE_REPLY_DATA;
      end

      STATE_REPLY_DATA: begin
        out_valid_next = 1'b1;
        out_data_next = data_register;
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= STATE_START;
      request <= 1'b0;
      reply_failed <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      state <= state_next;
      request <= request_next;
      reply_failed <= reply_failed_next;
      out_valid <= out_valid_next;
      out_data <= out_data_next;
    end
  end

  // port outputs
  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // hold the command of an access
  mdc_clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_register <= in_data[29:0];
  end

  // hold the data word, replaced by read data on a done read
  assign data_enable = data_load | answer_load;

  mdc_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_register <= data_load ? in_data : core_read_data;
  end

  assign access_write = command_register[29];
  assign access_address = command_register[7:0];
  assign access_write_data = data_register;

  // synchronize request
  mdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // pulse once a request, acknowledge until it drops
  assign access_valid = request_synced & !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // capture the result
  mdc_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    core_read_data <= access_read_data;
    core_ok <= access_ok;
  end

  // check the held registers and the handshake
  held_command_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    request |=> $stable(command_register));
  held_data_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    request && !acknowledge_synced |=> $stable(data_register));
  request_after_acknowledge_low: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    $rose(request) |-> !$past(acknowledge_synced));
  access_pulse: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    access_valid |=> !access_valid);

endmodule
