// Ring master and node checker
package mdc_tb_ring_pkg;
  import mdc_tb_pkg::*;

  typedef struct {
    bit          valid;
    logic [31:0] data;
  } ring_word_t;

  typedef struct {
    int          due;
    logic [31:0] data;
    bit          closes;
  } ring_forward_t;

  class ring_master;
    int  cycle = 0;
    bit  in_reset = 1'b1;
    bit  checking = 1'b0;

    // words to send, one a cycle
    ring_word_t outgoing[$];
    ring_word_t driven;

    // node framing as the specification gives it
    bit          previous_valid = 1'b0;
    int          burst_index = 0;
    bit          command_taken = 1'b0;
    logic [31:0] taken_command;
    bit          node_busy = 1'b0;
    bit          answer_expected = 1'b0;
    bit          answer_started = 1'b0;
    int          answer_deadline = 0;
    logic [31:0] access_command;
    logic [31:0] access_data;
    ring_forward_t forwards[$];

    // request in flight
    bit          busy = 1'b0;
    bit          finished = 1'b0;
    bit          lost = 1'b0;
    bit          reset_seen = 1'b0;
    bit          dropped_seen = 1'b0;
    int          silent_cycles = 0;
    logic [1:0]  answer_status;
    logic [31:0] answer_command;
    logic [31:0] answer_data;
    int          data_cycle = 0;
    int          longest_answer = 0;
    int          words_dropped = 0;

    function new();
      driven.valid = 1'b0;
      driven.data = '0;
    endfunction

    // Queue a request of two words and a gap
    function void request(input logic [31:0] command, input logic [31:0] data);
      ring_word_t word;
      word.valid = 1'b1;
      word.data = command;
      outgoing.push_back(word);
      word.data = data;
      outgoing.push_back(word);
      gap(1);
      busy = 1'b1;
      finished = 1'b0;
      lost = 1'b0;
      reset_seen = 1'b0;
      dropped_seen = 1'b0;
      silent_cycles = 0;
    endfunction

    function void send_word(input logic [31:0] data);
      ring_word_t word;
      word.valid = 1'b1;
      word.data = data;
      outgoing.push_back(word);
    endfunction

    function void gap(input int cycles);
      ring_word_t word;
      word.valid = 1'b0;
      word.data = '0;
      repeat (cycles)
        outgoing.push_back(word);
    endfunction

    function bit idle();
      return outgoing.size() == 0 && !answer_expected && forwards.size() == 0 && !busy;
    endfunction

    // Word for the coming cycle
    function ring_word_t next_word();
      if (outgoing.size() > 0)
        driven = outgoing.pop_front();
      else begin
        driven.valid = 1'b0;
        driven.data = '0;
      end
      return driven;
    endfunction

    function void complete(input logic [1:0] status, input logic [31:0] command, input logic [31:0] data);
      answer_status = status;
      answer_command = command;
      answer_data = data;
      finished = 1'b1;
      busy = 1'b0;
      dropped_seen = 1'b0;
      silent_cycles = 0;
    endfunction

    // One ring cycle, sampled in its second half
    function void observe(input bit reset_now, input logic out_valid, input logic [31:0] out_data);
      cycle++;
      if (reset_now) begin
        // ring_out_data may hold its last value in the first reset cycle
        if (in_reset && checking && out_data !== '0)
          fail($sformatf("[ring %0d] ring_out_data %h in ring reset", cycle, out_data));
        if (!in_reset) begin
          forwards.delete();
          node_busy = 1'b0;
          answer_expected = 1'b0;
          answer_started = 1'b0;
        end

        // A request sent while the reset is on is dropped too, also when the master was idle as
        // the reset began.
        if (busy)
          reset_seen = 1'b1;
        in_reset = 1'b1;
        if (checking && out_valid !== 1'b0)
          fail($sformatf("[ring %0d] ring_out_valid is %b in ring reset", cycle, out_valid));
        track_input(1'b1);
        return;
      end
      in_reset = 1'b0;
      check_output(out_valid, out_data);
      track_input(1'b0);
      check_request_outcome();
    endfunction

    function bit nothing_outstanding();
      return outgoing.size() == 0 && !answer_expected && forwards.size() == 0;
    endfunction

    // The master's time-out: a request whose words the node dropped is lost, and its caller
    // repeats it. One that is neither answered nor dropped is a fault of the node.
    function void check_request_outcome();
      if (!busy || !nothing_outstanding()) begin
        silent_cycles = 0;
        return;
      end
      if (reset_seen || dropped_seen) begin
        lost = 1'b1;
        complete(2'd0, '0, '0);
        $display("[ring %0d] request %s", cycle, reset_seen ? "lost in a ring reset" : "dropped by the node");
        return;
      end
      silent_cycles++;
      if (silent_cycles > RING_ANSWER_CYCLES) begin
        fail($sformatf("[ring %0d] request neither answered nor dropped in %0d cycles", cycle,
                       RING_ANSWER_CYCLES));
        lost = 1'b1;
        complete(2'd0, '0, '0);
      end
    endfunction

    // Words leaving the node
    function void check_output(input logic out_valid, input logic [31:0] out_data);
      if (out_valid !== 1'b1) begin
        if (checking && out_valid !== 1'b0)
          fail($sformatf("[ring %0d] ring_out_valid is %b", cycle, out_valid));
        if (checking && out_data !== '0)
          fail($sformatf("[ring %0d] ring_out_data %h while ring_out_valid is low", cycle, out_data));
        if (forwards.size() > 0 && forwards[0].due <= cycle) begin
          fail($sformatf("[ring %0d] forwarded word %h missing", cycle, forwards[0].data));
          forwards.delete();
          if (busy)
            complete(2'd0, '0, '0);
          lost = 1'b1;
        end
        if (answer_started) begin
          fail($sformatf("[ring %0d] answer without its data word", cycle));
          finish_access('0);
        end
        if (answer_expected && cycle > answer_deadline) begin
          fail($sformatf("[ring %0d] access %h not answered within %0d cycles of its data word",
                         cycle, access_command, RING_ANSWER_CYCLES));
          answer_expected = 1'b0;
          node_busy = 1'b0;
          lost = 1'b1;
          complete(2'd0, '0, '0);
        end
        return;
      end
      if (forwards.size() > 0 && forwards[0].due == cycle) begin
        ring_forward_t item = forwards.pop_front();
        if (out_data !== item.data)
          fail($sformatf("[ring %0d] forwarded word %h, expected %h", cycle, out_data, item.data));
        if (!item.closes)
          answer_command = out_data;
        else if (busy)
          complete(answer_command[31:30], answer_command, out_data);
        return;
      end
      if (answer_expected && !answer_started) begin
        if (out_data[31:30] != RING_DONE && out_data[31:30] != RING_FAILED)
          fail($sformatf("[ring %0d] answer status %0d in %h", cycle, out_data[31:30], out_data));
        if (out_data[29:0] !== access_command[29:0])
          fail($sformatf("[ring %0d] answer command %h for request %h", cycle, out_data, access_command));
        answer_started = 1'b1;
        answer_command = out_data;
        if (cycle - data_cycle > longest_answer)
          longest_answer = cycle - data_cycle;
        return;
      end
      if (answer_started) begin
        finish_access(out_data);
        return;
      end
      if (checking)
        fail($sformatf("[ring %0d] unexpected word %h on ring_out", cycle, out_data));
    endfunction

    function void finish_access(input logic [31:0] out_data);
      bit read_done = !access_command[29] && answer_command[31:30] == RING_DONE;
      if (!read_done && out_data !== access_data)
        fail($sformatf("[ring %0d] data word %h of a write or failed access changed to %h",
                       cycle, access_data, out_data));
      answer_expected = 1'b0;
      answer_started = 1'b0;
      node_busy = 1'b0;
      if (busy)
        complete(answer_command[31:30], answer_command, out_data);
    endfunction

    // Words arriving at the node
    function void track_input(input bit ignored);
      int index;
      if (!driven.valid) begin
        previous_valid = 1'b0;
        return;
      end
      index = previous_valid ? burst_index + 1 : 0;
      burst_index = index;
      previous_valid = 1'b1;
      if (ignored || node_busy) begin
        if (index == 0)
          command_taken = 1'b0;
        drop_word();
        return;
      end
      if (index == 0) begin
        command_taken = 1'b1;
        taken_command = driven.data;
        if (driven.data[31:30] != RING_REQUEST || driven.data[23:16] != 8'd0)
          expect_forward(forwarded(driven.data), 1'b0);
        return;
      end
      if (index > 1 || !command_taken) begin
        drop_word();
        return;
      end
      if (taken_command[31:30] != RING_REQUEST || taken_command[23:16] != 8'd0) begin
        expect_forward(driven.data, 1'b1);
        return;
      end
      node_busy = 1'b1;
      answer_expected = 1'b1;
      answer_started = 1'b0;
      access_command = taken_command;
      access_data = driven.data;
      data_cycle = cycle;
      answer_deadline = cycle + RING_ANSWER_CYCLES;
    endfunction

    function void drop_word();
      words_dropped++;
      if (busy)
        dropped_seen = 1'b1;
    endfunction

    function logic [31:0] forwarded(input logic [31:0] command);
      logic [31:0] word = command;
      if (command[31:30] == RING_REQUEST)
        word[23:16] = command[23:16] - 8'd1;
      return word;
    endfunction

    function void expect_forward(input logic [31:0] data, input bit closes);
      ring_forward_t item;
      item.due = cycle + 2;
      item.data = data;
      item.closes = closes;
      forwards.push_back(item);
    endfunction
  endclass

endpackage
