package cru_tb_traffic;

  import cru_ref_model::*;

  // bench state shared by the edge process and the tests
  bit inputs_open = 0;
  bit powered = 0;
  bit judging = 0;
  bit register_judging = 0;
  bit register_abort = 0;
  int reset_edges = 0;
  int release_edges = 0;
  longint first_open_edge = 0;
  longint test_start = 0;
  longint cycle_limit = 60000;
  longint age_limit = 3000;
  int progress = 0;

  // scheduler valids, copied for the checks at the fall of rst_n
  logic command_valid;
  logic verdict_valid;

  class read_request;
    line_address_t address;
    string label;
    longint newest_from = -1;
    bit poison_required;
    int gap;
    bit [15:0] tag;
    bit accepted;
    longint accepted_at = -1;
    read_record record;
  endclass

  class request_source;
    read_request queue[$];
    read_request current;
    bit [15:0] next_tag;
    int gap_left;

    bit rq_valid;
    bit [32:0] rq_addr;
    bit [15:0] rq_tag;

    function void reset();
      queue.delete();
      current = null;
      gap_left = 0;
      rq_valid = 0;
    endfunction

    function read_request read(line_address_t address, string label = "", int gap = 0);
      read_request request = new;
      request.address = address;
      request.label = label;
      request.gap = gap;
      queue.push_back(request);
      return request;
    endfunction

    function void sample(bit ready);
      if (current == null) begin
        return;
      end
      if (ready) begin
        model.accept(current.tag, current.address, current.label, current.newest_from);
        if (current.poison_required) begin
          model.reads[current.tag].poison_required = 1;
          model.reads[current.tag].poison_allowed = 1;
        end
        current.accepted = 1;
        current.accepted_at = now;
        current.record = model.reads[current.tag];
        current = null;
      end
    endfunction

    function void step(bit allowed);
      // null comparisons stay out of compound conditions, which Verilator 5.046 can miscompile
      if (current == null) begin
        if (allowed && queue.size() > 0) begin
          if (gap_left < queue[0].gap) begin
            gap_left++;
          end else begin
            gap_left = 0;
            current = queue.pop_front();
            while (model.reads.exists(next_tag)) begin
              next_tag++;
            end
            current.tag = next_tag;
            next_tag++;
          end
        end
      end
      rq_valid = (current != null);
      if (current != null) begin
        rq_addr = current.address;
        rq_tag = current.tag;
      end
    endfunction

    function bit idle();
      if (current != null) begin
        return 0;
      end
      return queue.size() == 0;
    endfunction
  endclass

  class decompressor_sink;
    int ready_percent = 100;
    bit stalled;
    bit dc_ready;
    bit waiting;
    beat_t last_data;
    bit [15:0] last_tag;
    bit [2:0] last_size;
    bit last_poison;

    function void reset();
      waiting = 0;
    endfunction

    function void sample(bit valid, beat_t data, bit [15:0] tag, bit [2:0] size, bit poison, bit judge);
      if (judge && waiting) begin
        if (!valid) begin
          fail($sformatf("dc_valid fell without a transfer while tag %h waited", last_tag));
        end else if (data != last_data || tag != last_tag || size != last_size || poison != last_poison) begin
          fail($sformatf("dc_ fields changed while tag %h waited for dc_ready (now tag %h)", last_tag, tag));
        end
      end
      if (judge && valid && dc_ready) begin
        model.deliver(tag, data, size, poison);
      end
      waiting = judge && valid && !dc_ready;
      last_data = data;
      last_tag = tag;
      last_size = size;
      last_poison = poison;
    endfunction

    function void step();
      dc_ready = !stalled && $urandom_range(99, 0) < ready_percent;
    endfunction
  endclass

endpackage
