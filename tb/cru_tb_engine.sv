package cru_tb_engine;

  import cru_ref_model::*;

  localparam int POST = 0;
  localparam int RETIRE = 1;
  localparam int START = 2;
  localparam int LAND = 3;

  localparam int WAITING = 0;
  localparam int WRITING = 1;
  localparam int CLOSING = 2;
  localparam int DONE = 3;
  localparam int CLOSE_SENT = 4;

  class engine_operation;
    bit relocation;
    line_address_t address;
    int slot = -1;
    int codes[64];
    bit new_pointer;
    longint earliest;
    int first_delay = 4;
    int piece_gap = 2;
    int close_delay = 4;
    longint close_at = -1;
    bit hold_close;
    int pieces[$];
    int piece_times[$];

    int state = WAITING;
    longint opened = -1;
    longint closed = -1;
    int next_piece;
    longint piece_due[$];
    beat_t new_line;
    page_layout layout;
    beat_t data[64];
    bit first_written;

    function page_t page();
      return address[32:6];
    endfunction
  endclass

  class compaction_engine;
    engine_operation operations[$];
    longint write_slot_free[48];
    longint relocation_slot_free[32];
    engine_operation write_slots[48];
    engine_operation relocation_slots[32];
    engine_operation on_wire;

    bit wn_valid;
    bit [1:0] wn_kind;
    bit [5:0] wn_slot;
    bit [32:0] wn_addr;

    longint notices;

    function void reset();
      // the engine stops, and its DRAM writes in progress are completed at once
      foreach (operations[index]) begin
        engine_operation operation = operations[index];
        if (operation.state != WAITING && operation.state != DONE) begin
          while (operation.next_piece < operation.pieces.size()) begin
            do_piece(operation);
          end
          if (operation.relocation) begin
            model.notice_land(operation.page());
          end
        end
      end
      operations.delete();
      foreach (write_slot_free[index]) begin
        write_slot_free[index] = 0;
        write_slots[index] = null;
      end
      foreach (relocation_slot_free[index]) begin
        relocation_slot_free[index] = 0;
        relocation_slots[index] = null;
      end
      on_wire = null;
      wn_valid = 0;
    endfunction

    function engine_operation post_write(line_address_t address, longint earliest = 0);
      engine_operation operation = new;
      operation.address = address;
      operation.earliest = earliest;
      operations.push_back(operation);
      return operation;
    endfunction

    function engine_operation relocate(page_t page, int codes[64], longint earliest = 0);
      engine_operation operation = new;
      operation.relocation = 1;
      operation.address = {page, 6'($urandom_range(63, 0))};
      operation.codes = codes;
      operation.earliest = earliest;
      operation.first_delay = 8;
      operation.piece_gap = 1;
      operation.close_delay = 8;
      operations.push_back(operation);
      return operation;
    endfunction

    // a relocation waits for every other operation on its page, a write only for relocations
    function bit page_busy(page_t page, engine_operation self);
      foreach (operations[index]) begin
        engine_operation other = operations[index];
        if (other == self) begin
          continue;
        end
        if (other.state != WAITING && other.state != DONE && other.page() == page &&
            (self.relocation || other.relocation)) begin
          return 1;
        end
      end
      return model.open_starts.exists(page);
    endfunction

    function bit page_has_work(page_t page);
      foreach (operations[index]) begin
        if (operations[index].state != DONE && operations[index].page() == page) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit slot_free(bit relocation, int slot);
      if (relocation) begin
        if (relocation_slots[slot] != null) begin
          return 0;
        end
        return relocation_slot_free[slot] <= now;
      end
      if (write_slots[slot] != null) begin
        return 0;
      end
      return write_slot_free[slot] <= now;
    endfunction

    function int free_slot(engine_operation operation);
      if (operation.slot >= 0) begin
        return slot_free(operation.relocation, operation.slot) ? operation.slot : -1;
      end
      for (int slot = 0; slot < (operation.relocation ? 32 : 48); slot++) begin
        if (slot_free(operation.relocation, slot)) begin
          return slot;
        end
      end
      return -1;
    endfunction

    function void do_piece(engine_operation operation);
      int piece = operation.pieces[operation.next_piece];
      operation.next_piece++;
      if (operation.relocation) begin
        if (!operation.first_written) begin
          model.relocation_first_write(operation.page(), operation.layout, operation.data);
          operation.first_written = 1;
        end
        model.relocation_write(operation.page(), piece);
      end else begin
        model.write_line_piece(operation.address, operation.new_line, piece,
                               operation.next_piece == operation.pieces.size());
      end
    endfunction

    // the notice on wn_ at this edge, as the unit samples it
    function void sample(bit valid, bit [1:0] kind, bit [5:0] slot, bit [32:0] address);
      engine_operation operation = on_wire;
      on_wire = null;
      if (!valid) begin
        return;
      end
      notices++;
      log($sformatf("notice kind %0d slot %0d address %h", kind, slot, address));
      if (operation == null) begin
        fail("bench engine drove a notice that it does not own");
        return;
      end
      case (kind)
        POST: begin
          if (!slot_free(0, slot)) begin
            fail($sformatf("bench engine posts into busy write slot %0d", slot));
          end
          write_slots[slot] = operation;
          operation.state = WRITING;
          operation.opened = now;
          operation.new_line = random_line(model.pages[address[32:6]].layout().codes[address[5:0]]);
          model.notice_post(address);
          plan_pieces(operation);
        end
        START: begin
          if (!slot_free(1, slot) || model.open_starts.exists(address[32:6])) begin
            fail($sformatf("bench engine starts slot %0d or page %h twice", slot, address[32:6]));
          end
          relocation_slots[slot] = operation;
          operation.state = WRITING;
          operation.opened = now;
          operation.layout = model.plan_relocation(address[32:6], operation.codes, operation.new_pointer, operation.data);
          model.notice_start(address[32:6], operation.layout, operation.data);
          plan_pieces(operation);
        end
        RETIRE: begin
          if (write_slots[slot] != operation) begin
            fail($sformatf("bench engine retires slot %0d that holds another write", slot));
          end
          if (operation.address != address) begin
            fail($sformatf("bench engine retires slot %0d that holds no post of line %h", slot, address));
          end
          write_slots[slot] = null;
          write_slot_free[slot] = now;
          operation.state = DONE;
          operation.closed = now;
          model.notice_retire(address);
        end
        LAND: begin
          if (relocation_slots[slot] != operation) begin
            fail($sformatf("bench engine lands slot %0d that holds another relocation", slot));
          end
          if (operation.page() != address[32:6]) begin
            fail($sformatf("bench engine lands slot %0d that holds no start of page %h", slot, address[32:6]));
          end
          relocation_slots[slot] = null;
          relocation_slot_free[slot] = now;
          operation.state = DONE;
          operation.closed = now;
          model.notice_land(address[32:6]);
        end
        default: ;
      endcase
    endfunction

    // explicit pieces come first at their own times, the rest of a relocation follows in random order
    function void plan_pieces(engine_operation operation);
      int last_time = operation.first_delay;
      foreach (operation.piece_times[index]) begin
        if (operation.piece_times[index] > last_time) begin
          last_time = operation.piece_times[index];
        end
      end
      if (operation.relocation) begin
        int order[$];
        bit explicit = operation.piece_times.size() > 0;
        for (int beat = -1; beat < 16 + operation.layout.overflow_beats(); beat++) begin
          if (!(beat inside {operation.pieces})) begin
            order.push_back(beat);
          end
        end
        order.shuffle();
        foreach (order[index]) begin
          operation.pieces.push_back(order[index]);
          operation.piece_times.push_back(explicit ? last_time + (index + 1) * operation.piece_gap :
                                          operation.first_delay + index * operation.piece_gap);
        end
      end else begin
        location_t where = model.pages[operation.page()].layout().locate(operation.page(), operation.address[5:0]);
        operation.pieces.delete();
        operation.piece_times.delete();
        operation.pieces.push_back(0);
        operation.piece_times.push_back(operation.first_delay);
        if (where.kind == SPLIT_LINE || where.two_beats) begin
          operation.pieces.push_back(1);
          operation.piece_times.push_back(operation.first_delay + operation.piece_gap);
        end
      end
      operation.piece_due.delete();
      foreach (operation.pieces[index]) begin
        operation.piece_due.push_back(operation.opened + operation.piece_times[index]);
      end
    endfunction

    function void release_close(engine_operation operation);
      operation.hold_close = 0;
    endfunction

    // the result leaves the loop by return, because Verilator 5.046 can lose a value set before a break
    int chosen_slot;
    int chosen_kind;

    function engine_operation next_notice();
      foreach (operations[index]) begin
        engine_operation operation = operations[index];
        if (operation.state == WAITING && now >= operation.earliest && !page_busy(operation.page(), operation)) begin
          int slot = free_slot(operation);
          if (slot >= 0 && !(operation.relocation && open_writes_on_page(operation.page()))) begin
            chosen_slot = slot;
            chosen_kind = operation.relocation ? START : POST;
            return operation;
          end
        end
        if (operation.state == CLOSING && !operation.hold_close && now >= operation.close_at) begin
          chosen_slot = operation.slot;
          chosen_kind = operation.relocation ? LAND : RETIRE;
          return operation;
        end
      end
      return null;
    endfunction

    function void step(bit allowed);
      engine_operation chosen;
      chosen = null;
      foreach (operations[index]) begin
        engine_operation operation = operations[index];
        if (operation.state == WRITING) begin
          while (operation.next_piece < operation.pieces.size() && operation.piece_due[operation.next_piece] <= now) begin
            do_piece(operation);
          end
          if (operation.next_piece == operation.pieces.size()) begin
            operation.state = CLOSING;
            if (operation.close_at < now + operation.close_delay - 1) begin
              operation.close_at = now + operation.close_delay - 1;
            end
          end
        end
      end
      wn_valid = 0;
      if (allowed) begin
        chosen = next_notice();
      end
      if (chosen != null) begin
        chosen.slot = chosen_slot;
        wn_valid = 1;
        wn_kind = chosen_kind;
        wn_slot = chosen_slot;
        wn_addr = chosen.address;
        on_wire = chosen;
        if (chosen_kind == RETIRE || chosen_kind == LAND) begin
          chosen.state = CLOSE_SENT;
        end
      end
      while (operations.size() > 0 && operations[0].state == DONE) begin
        void'(operations.pop_front());
      end
    endfunction

    function bit open_writes_on_page(page_t page);
      foreach (write_slots[slot]) begin
        if (write_slots[slot] != null) begin
          if (write_slots[slot].page() == page) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit idle();
      if (on_wire != null) begin
        return 0;
      end
      return operations.size() == 0;
    endfunction

    function int open_relocations();
      int count = 0;
      foreach (relocation_slots[slot]) begin
        if (relocation_slots[slot] != null) begin
          count++;
        end
      end
      return count;
    endfunction

    function int open_writes();
      int count = 0;
      foreach (write_slots[slot]) begin
        if (write_slots[slot] != null) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

endpackage
