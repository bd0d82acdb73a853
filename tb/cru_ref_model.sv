package cru_ref_model;

  typedef logic [511:0] beat_t;
  typedef bit [26:0] page_t;
  typedef bit [32:0] line_address_t;

  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  // bench time and error reporting
  longint now = 0;
  int errors = 0;
  bit stop_requested = 0;
  bit trace = 0;

  function automatic void log(string message);
    if (trace) begin
      $display("%0d: %s", now, message);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR cycle %0d (time %0t): %s", now, $realtime, message);
    end
    if (errors >= 25) begin
      stop_requested = 1;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", now, message);
  endfunction

  function automatic int code_bytes(int code);
    return (code == 7) ? 64 : 8 * code;
  endfunction

  function automatic beat_t filler(bit [31:0] address);
    beat_t value;
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = (address * 32'h9e37_79b1) ^ (word * 32'h85eb_ca6b) ^ 32'h5bd1_e995;
    end
    return value;
  endfunction

  function automatic beat_t random_line(int code);
    beat_t value;
    int size = code_bytes(code);
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    for (int index = size; index < 64; index++) begin
      value[8 * index +: 8] = 8'h00;
    end
    return value;
  endfunction

  typedef struct {
    int kind;                   // 0 zero line, 1 one region, 2 split
    bit [31:0] address;
    bit two_beats;
    bit [31:0] second_address;
  } location_t;

  localparam int ZERO_LINE = 0;
  localparam int ONE_REGION = 1;
  localparam int SPLIT_LINE = 2;

  class page_layout;
    int codes[64];
    int offsets[65];
    bit [31:0] pointer;
    longint accept_until = FOREVER;
    longint valid_from;
    longint used_until = FOREVER;

    function void place();
      offsets[0] = 0;
      for (int line = 0; line < 64; line++) begin
        offsets[line + 1] = offsets[line] + code_bytes(codes[line]);
      end
    endfunction

    function int overflow_beats();
      return (offsets[64] > 1024) ? (offsets[64] - 1024 + 63) / 64 : 0;
    endfunction

    function bit [31:0] beat_address(page_t page, int beat);
      return (beat < 16) ? ({5'b0, page} << 4) + beat : pointer + beat - 16;
    endfunction

    function location_t locate(page_t page, int line);
      location_t where;
      int size = code_bytes(codes[line]);
      int first = offsets[line] / 64;
      int last = (offsets[line] + size - 1) / 64;
      where.kind = ZERO_LINE;
      where.address = 0;
      where.two_beats = 0;
      where.second_address = 0;
      if (size == 0) begin
        return where;
      end
      where.address = beat_address(page, first);
      if (first == 15 && last == 16) begin
        where.kind = SPLIT_LINE;
        where.second_address = beat_address(page, 16);
      end else begin
        where.kind = ONE_REGION;
        where.two_beats = (last != first);
      end
      return where;
    endfunction

    function bit [255:0] metadata();
      bit [255:0] half = '0;
      for (int line = 0; line < 64; line++) begin
        half[3 * line +: 3] = codes[line][2:0];
      end
      half[223:192] = pointer;
      return half;
    endfunction
  endclass

  class line_version;
    int code;
    beat_t data;
    longint accept_until = FOREVER;
    longint valid_from;
  endclass

  class page_record;
    page_t number;
    page_layout layouts[$];
    line_version history[64][$];
    beat_t data[64];

    function page_layout layout();
      return layouts[layouts.size() - 1];
    endfunction

    function bit holds_beat(bit [31:0] address);
      if (address >> 4 == {5'b0, number}) begin
        return 1;
      end
      foreach (layouts[index]) begin
        if (address >= layouts[index].pointer &&
            address < layouts[index].pointer + layouts[index].overflow_beats()) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  class read_record;
    bit [15:0] tag;
    line_address_t address;
    page_t page;
    int line;
    longint accepted;
    bit held;
    bit held_late;
    bit speculated;
    int verdict = -1;
    int verdict_cycles;
    longint marked_at = -1;
    bit poison_allowed;
    bit poison_required;
    bit data_poison_seen;
    bit meta_poison_seen;
    longint newest_from = -1;
    string label;
  endclass

  class reference_model;
    beat_t dram[bit [31:0]];
    page_record pages[page_t];
    read_record reads[bit [15:0]];
    bit [31:0] meta_base;
    bit [31:0] next_overflow = 32'h9000_0000;
    int open_posts[line_address_t];
    int open_starts[page_t];
    bit spec_surely_off;

    // counts since the last core reset, for the register checks
    longint accepted;
    longint speculated;
    longint confirms;
    longint cancels;
    longint proceeds;
    longint refills;
    longint poisoned;
    longint delivered;

    // figures of the run
    int confirm_cycles;
    longint speculated_total;
    longint delivered_total;
    longint data_beats_total;
    longint bytes_total;
    longint refills_total;
    int most_in_flight;
    longint newest_speculated = -1;

    function beat_t read_beat(bit [31:0] address);
      return dram.exists(address) ? dram[address] : filler(address);
    endfunction

    function bit [31:0] allocate_overflow(int beats);
      bit [31:0] pointer = next_overflow;
      next_overflow += beats + 1 + $urandom_range(3, 0);
      return pointer;
    endfunction

    // one beat of the packed page, garbage where no line lies
    function beat_t compose_beat(page_record record, page_layout layout, int beat);
      beat_t value = filler(layout.beat_address(record.number, beat) ^ 32'h0f0f_0000);
      int low = 64 * beat;
      int high = low + 64;
      for (int line = 0; line < 64; line++) begin
        int start = layout.offsets[line];
        int stop = layout.offsets[line + 1];
        if (stop <= low || start >= high) begin
          continue;
        end
        for (int position = (start > low ? start : low); position < (stop < high ? stop : high); position++) begin
          value[8 * (position - low) +: 8] = record.data[line][8 * (position - start) +: 8];
        end
      end
      return value;
    endfunction

    function void write_beat(page_record record, page_layout layout, int beat);
      dram[layout.beat_address(record.number, beat)] = compose_beat(record, layout, beat);
    endfunction

    function void write_metadata(page_t page, page_layout layout);
      bit [31:0] address = meta_base + {6'b0, page[26:1]};
      beat_t value = read_beat(address);
      if (page[0]) begin
        value[511:256] = layout.metadata();
      end else begin
        value[255:0] = layout.metadata();
      end
      dram[address] = value;
    endfunction

    function void write_page(page_record record);
      page_layout layout = record.layout();
      for (int beat = 0; beat < 16 + layout.overflow_beats(); beat++) begin
        write_beat(record, layout, beat);
      end
      write_metadata(record.number, layout);
    endfunction

    // new page, or a direct rewrite of one while the unit is in reset
    function page_record install_page(page_t page, int codes[64], bit [31:0] pointer = 0, bit fixed_pointer = 0);
      page_record record;
      page_layout layout = new;
      layout.codes = codes;
      layout.place();
      layout.pointer = fixed_pointer ? pointer :
                       (layout.overflow_beats() > 0) ? allocate_overflow(layout.overflow_beats()) : $urandom;
      layout.valid_from = now;
      if (pages.exists(page)) begin
        record = pages[page];
        record.layout().accept_until = now;
        record.layout().used_until = now;
        for (int line = 0; line < 64; line++) begin
          record.history[line][record.history[line].size() - 1].accept_until = now;
        end
      end else begin
        record = new;
        record.number = page;
        pages[page] = record;
      end
      record.layouts.push_back(layout);
      for (int line = 0; line < 64; line++) begin
        line_version version = new;
        version.code = codes[line];
        version.data = random_line(codes[line]);
        version.valid_from = now;
        record.data[line] = version.data;
        record.history[line].push_back(version);
      end
      write_page(record);
      return record;
    endfunction

    function void move_metadata(bit [31:0] base);
      bit [31:0] old_base = meta_base;
      foreach (pages[page]) begin
        dram[old_base + {6'b0, page[26:1]}] = filler(old_base + {6'b0, page[26:1]} ^ 32'h00ff_0000);
      end
      meta_base = base;
      foreach (pages[page]) begin
        write_metadata(page, pages[page].layout());
      end
    endfunction

    // notices as the unit samples them
    function void notice_post(line_address_t line_address);
      page_record record = pages[line_address[32:6]];
      line_version current = record.history[line_address[5:0]][record.history[line_address[5:0]].size() - 1];
      if (current.accept_until == FOREVER) begin
        current.accept_until = now;
      end
      open_posts[line_address] = open_posts.exists(line_address) ? open_posts[line_address] + 1 : 1;
      mark_reads(line_address, 1);
    endfunction

    function void notice_retire(line_address_t line_address);
      open_posts[line_address]--;
      if (open_posts[line_address] == 0) begin
        open_posts.delete(line_address);
      end
    endfunction

    function void notice_start(page_t page, page_layout planned, ref beat_t data[64]);
      page_record record = pages[page];
      record.layout().accept_until = now;
      for (int line = 0; line < 64; line++) begin
        line_version current = record.history[line][record.history[line].size() - 1];
        if ((planned.codes[line] != record.layout().codes[line] || data[line] != record.data[line]) &&
            current.accept_until == FOREVER) begin
          current.accept_until = now;
        end
      end
      open_starts[page] = 1;
      mark_reads({page, 6'b0}, 0);
    endfunction

    function void notice_land(page_t page);
      page_record record = pages[page];
      foreach (record.layouts[index]) begin
        if (index < record.layouts.size() - 1 && record.layouts[index].used_until == FOREVER) begin
          record.layouts[index].used_until = now;
        end
      end
      open_starts.delete(page);
    endfunction

    function void mark_reads(line_address_t line_address, bit whole_line);
      foreach (reads[tag]) begin
        read_record read = reads[tag];
        bit hit = whole_line ? (read.address == line_address) : (read.page == line_address[32:6]);
        if (hit && read.marked_at < 0) begin
          read.marked_at = now;
        end
      end
    endfunction

    // a new line version exists once the last piece of its write is in DRAM
    function void write_line_piece(line_address_t line_address, beat_t data, int piece, bit last);
      page_record record = pages[line_address[32:6]];
      page_layout layout = record.layout();
      int line = line_address[5:0];
      location_t where = layout.locate(line_address[32:6], line);
      bit [31:0] address = (piece == 0) ? where.address :
                           (where.kind == SPLIT_LINE) ? where.second_address : where.address + 1;
      int beat = layout.offsets[line] / 64 + piece;
      if (!open_posts.exists(line_address)) begin
        fail($sformatf("bench engine writes line %h with no open post", line_address));
      end
      record.data[line] = data;
      dram[address] = compose_beat(record, layout, beat);
      if (last) begin
        line_version version = new;
        version.code = layout.codes[line];
        version.data = data;
        version.valid_from = now;
        record.history[line].push_back(version);
      end
    endfunction

    // a relocation is planned at its start and written beat by beat
    function page_layout plan_relocation(page_t page, int codes[64], bit new_pointer, ref beat_t data[64]);
      page_record record = pages[page];
      page_layout layout = new;
      layout.codes = codes;
      layout.place();
      if (layout.overflow_beats() == 0) begin
        layout.pointer = record.layout().pointer;
      end else if (new_pointer || layout.overflow_beats() > record.layout().overflow_beats()) begin
        layout.pointer = allocate_overflow(layout.overflow_beats());
      end else begin
        layout.pointer = record.layout().pointer;
      end
      for (int line = 0; line < 64; line++) begin
        data[line] = (codes[line] == record.layout().codes[line]) ? record.data[line] : random_line(codes[line]);
      end
      return layout;
    endfunction

    function void relocation_first_write(page_t page, page_layout layout, ref beat_t data[64]);
      page_record record = pages[page];
      for (int line = 0; line < 64; line++) begin
        if (layout.codes[line] != record.layout().codes[line] || data[line] != record.data[line]) begin
          line_version version = new;
          version.code = layout.codes[line];
          version.data = data[line];
          version.valid_from = now;
          record.history[line].push_back(version);
        end
      end
      record.data = data;
      layout.valid_from = FOREVER;
      record.layouts.push_back(layout);
    endfunction

    // beat -1 is the page's half of the metadata beat
    function void relocation_write(page_t page, int beat);
      page_record record = pages[page];
      page_layout layout = record.layout();
      if (!open_starts.exists(page)) begin
        fail($sformatf("bench engine rewrites page %h with no open relocation", page));
      end
      if (beat < 0) begin
        layout.valid_from = now;
        write_metadata(page, layout);
      end else begin
        write_beat(record, layout, beat);
      end
    endfunction

    // reads
    function void accept(bit [15:0] tag, line_address_t address, string label, longint newest_from);
      read_record read = new;
      read.tag = tag;
      read.address = address;
      read.page = address[32:6];
      read.line = address[5:0];
      read.accepted = now;
      read.label = label;
      read.newest_from = newest_from;
      read.held = open_posts.exists(address) || open_starts.exists(address[32:6]);
      if (!pages.exists(read.page)) begin
        fail($sformatf("bench reads page %h that holds no data", read.page));
      end
      if (reads.exists(tag)) begin
        fail($sformatf("bench reuses tag %h in flight", tag));
      end
      reads[tag] = read;
      if (reads.size() > most_in_flight) begin
        most_in_flight = reads.size();
      end
      if (trace) begin
        page_layout layout = pages[read.page].layout();
        log($sformatf("accept tag %h line %h code %0d offset %0d%s (%s)", tag, address, layout.codes[read.line],
                      layout.offsets[read.line], read.held ? " held" : "", label));
      end
      accepted++;
    endfunction

    // a read that waited a cycle before I1 is matched against the notices of that cycle as well
    function void note_late_holds();
      foreach (reads[tag]) begin
        read_record read = reads[tag];
        if (read.accepted == now - 1) begin
          read.held_late = open_posts.exists(read.address) || open_starts.exists(read.page);
        end
      end
    endfunction

    function void deliver(bit [15:0] tag, beat_t data, int size, bit poison);
      read_record read;
      page_record record;
      bit matched = 0;
      if (!reads.exists(tag)) begin
        fail($sformatf("dc_tag %h delivered but not requested or already delivered", tag));
        return;
      end
      read = reads[tag];
      record = pages[read.page];
      log($sformatf("deliver tag %h line %h code %0d%s", tag, read.address, size, poison ? " poisoned" : ""));
      delivered++;
      delivered_total++;
      if (poison) begin
        poisoned++;
        if (!read.poison_allowed) begin
          fail($sformatf("tag %h line %h (%s) delivered with dc_poison but no poisoned beat reached it",
                         tag, read.address, read.label));
        end
        // only a poisoned metadata beat reached the read, so its line was completed by the refill
        if (read.meta_poison_seen && !read.data_poison_seen && data != '0) begin
          fail($sformatf("tag %h line %h (%s) completed by a poisoned refill is delivered with nonzero dc_data",
                         tag, read.address, read.label));
        end
      end else if (read.poison_required) begin
        fail($sformatf("tag %h line %h (%s) delivered without dc_poison after a poisoned return",
                       tag, read.address, read.label));
      end else begin
        foreach (record.history[read.line][index]) begin
          line_version version = record.history[read.line][index];
          if (read.accepted < version.accept_until && now >= version.valid_from &&
              version.valid_from >= read.newest_from &&
              version.code == size && version.data == data) begin
            matched = 1;
          end
        end
        if (!matched) begin
          describe_miss(read, record, data, size);
        end
        bytes_total += code_bytes(size);
      end
      reads.delete(tag);
    endfunction

    function void describe_miss(read_record read, page_record record, beat_t data, int size);
      string versions = "";
      foreach (record.history[read.line][index]) begin
        line_version version = record.history[read.line][index];
        versions = {versions, $sformatf(" [code %0d from %0d accept before %0d %s]", version.code, version.valid_from,
                    version.accept_until, (version.data == data) ? "same data" : "other data")};
      end
      fail($sformatf("tag %h line %h (%s) accepted at %0d: dc_size %0d, dc_data %h... matches no allowed version:%s",
                     read.tag, read.address, read.label, read.accepted, size, data[127:0], versions));
    endfunction

    // commands as the scheduler sees them
    function bit layout_usable(read_record read, page_layout layout);
      return read.accepted < layout.accept_until && layout.valid_from <= now && now <= layout.used_until;
    endfunction

    function bit match_verified(bit [31:0] address, bit two_beats, bit part);
      foreach (reads[tag]) begin
        read_record read = reads[tag];
        page_record record = pages[read.page];
        foreach (record.layouts[index]) begin
          page_layout layout = record.layouts[index];
          location_t where;
          if (!layout_usable(read, layout)) begin
            continue;
          end
          where = layout.locate(read.page, read.line);
          if (where.kind == ONE_REGION && !part && where.address == address && where.two_beats == two_beats) begin
            return 1;
          end
          if (where.kind == SPLIT_LINE && !two_beats &&
              ((!part && where.address == address) || (part && where.second_address == address))) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit match_metadata(bit [31:0] address);
      foreach (reads[tag]) begin
        if (meta_base + {6'b0, reads[tag].page[26:1]} == address) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit predicted_here(read_record read, bit [31:0] address, bit two_beats);
      for (int code = 1; code < 8; code++) begin
        int size = code_bytes(code);
        int offset = read.line * size;
        if (offset + size <= 1024 &&
            ({5'b0, read.page} << 4) + offset / 64 == address &&
            ((offset % 64 + size) > 64) == two_beats) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a new read leaves I1 one or two edges after its acceptance, so its speculative command is sampled
    // here 5 or 6 edges after it, and older reads stay candidates only to name the fault
    function void speculative_candidates(bit [31:0] address, bit two_beats, ref read_record found[$]);
      found.delete();
      foreach (reads[tag]) begin
        read_record read = reads[tag];
        if (!read.speculated && read.accepted <= now - 5 && read.accepted >= now - 12 &&
            ({5'b0, read.page} << 4) == (address & ~32'hf) && predicted_here(read, address, two_beats)) begin
          int position = found.size();
          while (position > 0 && found[position - 1].accepted > read.accepted) begin
            position--;
          end
          found.insert(position, read);
        end
      end
    endfunction

    function bit speculation_allowed(read_record read, longint sent);
      if (sent - read.accepted == 5) begin
        return !read.held;
      end
      if (sent - read.accepted == 6) begin
        return !read.held_late;
      end
      return 0;
    endfunction

    // new reads leave I1 in acceptance order, so a read is past its slot once a later one was speculated
    function bit overtaken(read_record read);
      return read.accepted < newest_speculated;
    endfunction

    function void assign_speculation(read_record read);
      read.speculated = 1;
      if (read.accepted > newest_speculated) begin
        newest_speculated = read.accepted;
      end
    endfunction

    function bit match_split(bit [31:0] first, bit [31:0] second);
      foreach (reads[tag]) begin
        read_record read = reads[tag];
        page_record record = pages[read.page];
        foreach (record.layouts[index]) begin
          location_t where;
          if (!layout_usable(read, record.layouts[index])) begin
            continue;
          end
          where = record.layouts[index].locate(read.page, read.line);
          if (where.kind == SPLIT_LINE && where.address == first && where.second_address == second) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit location_confirmed(read_record read, bit [31:0] address, bit two_beats);
      page_record record = pages[read.page];
      foreach (record.layouts[index]) begin
        location_t where;
        if (read.accepted >= record.layouts[index].accept_until || record.layouts[index].valid_from > now) begin
          continue;
        end
        where = record.layouts[index].locate(read.page, read.line);
        if (where.kind == ONE_REGION && where.address == address && where.two_beats == two_beats) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void expose_poison(bit [31:0] address, bit metadata);
      foreach (reads[tag]) begin
        read_record read = reads[tag];
        if (metadata ? (meta_base + {6'b0, read.page[26:1]} == address) : pages[read.page].holds_beat(address)) begin
          read.poison_allowed = 1;
          read.data_poison_seen |= !metadata;
          read.meta_poison_seen |= metadata;
        end
      end
    endfunction

    function void core_reset();
      reads.delete();
      open_posts.delete();
      open_starts.delete();
      accepted = 0;
      speculated = 0;
      newest_speculated = -1;
      confirms = 0;
      cancels = 0;
      proceeds = 0;
      refills = 0;
      poisoned = 0;
      delivered = 0;
      spec_surely_off = 0;
    endfunction

    function longint oldest_age();
      longint oldest = 0;
      foreach (reads[tag]) begin
        if (now - reads[tag].accepted > oldest) begin
          oldest = now - reads[tag].accepted;
        end
      end
      return oldest;
    endfunction
  endclass

  reference_model model = new;

  bit finished = 0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (model.speculated_total == 0) begin
      note("no read was speculated in this run, so confirm_cycles is 0");
    end
    $display("FIGURE confirm_cycles %0d", model.confirm_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endpackage
