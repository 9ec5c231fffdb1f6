// Rila-PLI reference model

package pli_model_pkg;

  localparam int SLOTS = 4;
  localparam int MAX_LANES = 8;
  localparam int BLOCK_IDS = 128;
  localparam int WINDOW_ENTRIES = 64;

  typedef bit [31:0] id_t;
  typedef id_t id_queue_t[$];

  // draw the same random sequence in every simulator
  class pli_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    // draw one word at a time, because the order inside a concatenation is not defined
    function bit [127:0] word128();
      bit [127:0] word;
      for (int i = 0; i < 4; i++)
        word[32 * i +: 32] = next();
      return word;
    endfunction

    function bit [255:0] word256();
      bit [255:0] word;
      word[127:0] = word128();
      word[255:128] = word128();
      return word;
    endfunction
  endclass

  // hold one list as the fabric stores it
  class pli_list;
    id_t ids[$];
    bit [63:0] skip[$];
    bit [127:0] words[$];
    int block_offset[$];
    int block_width[$];
    int block_count[$];

    function int blocks();
      return block_count.size();
    endfunction

    function int find_block(int offset);
      foreach (block_offset[b])
        if (block_offset[b] == offset)
          return b;
      return -1;
    endfunction
  endclass

  // pack fields
  function automatic bit [63:0] skip_entry(id_t last, int offset, int width, int count);
    bit [63:0] entry;
    entry[31:0] = last;
    entry[49:32] = 18'(offset);
    entry[55:50] = 6'(width);
    entry[63:56] = 8'(count);
    return entry;
  endfunction

  function automatic int width_of(id_t value);
    int width = 1;
    while (width < 32 && (value >> width) != 0)
      width++;
    return width;
  endfunction

  function automatic int block_words(int width);
    return width + (width % 2);
  endfunction

  function automatic int block_beats(int width);
    return (width + 1) / 2;
  endfunction

  // build skip entries and packed blocks from a sorted ID list
  function automatic pli_list encode_list(id_t ids[$], int min_width = 1, pli_rng filler = null);
    pli_list list = new();
    id_t previous = 0;
    int offset = 0;
    int first = 0;
    int entries;

    list.ids = ids;
    while (first < ids.size()) begin
      int count;
      id_t deltas[BLOCK_IDS];
      int width;
      int words;
      int position;

      count = ids.size() - first;
      width = min_width;
      if (count > BLOCK_IDS)
        count = BLOCK_IDS;
      for (int j = 0; j < count; j++) begin
        deltas[j] = ids[first + j] - previous;
        previous = ids[first + j];
        if (width_of(deltas[j]) > width)
          width = width_of(deltas[j]);
      end
      if (width > 32)
        width = 32;

      // pack deltas over filler so that unused bits carry noise
      words = block_words(width);
      for (int i = 0; i < words; i++)
        if (filler == null)
          list.words.push_back(128'b0);
        else
          list.words.push_back(filler.word128());
      for (int j = 0; j < count; j++)
        for (int b = 0; b < width; b++) begin
          position = j * width + b;
          list.words[offset + position / 128][position % 128] = deltas[j][b];
        end

      list.skip.push_back(skip_entry(ids[first + count - 1], offset, width, count));
      list.block_offset.push_back(offset);
      list.block_width.push_back(width);
      list.block_count.push_back(count);
      offset += words;
      first += count;
    end

    // pad with end entries to whole windows
    entries = list.skip.size() + 1;
    entries = ((entries + WINDOW_ENTRIES - 1) / WINDOW_ENTRIES) * WINDOW_ENTRIES;
    while (list.skip.size() < entries)
      list.skip.push_back(64'b0);
    return list;
  endfunction

  // decode skip entries and blocks back to IDs, checking the format
  function automatic int decode_list(pli_list list, ref id_t ids[$], ref string problem);
    id_t previous = 0;
    int expected_offset = 0;
    int entry = 0;

    ids.delete();
    problem = "";
    if (list.skip.size() == 0 || list.skip.size() % WINDOW_ENTRIES != 0) begin
      problem = $sformatf("skip area of %0d entries", list.skip.size());
      return 1;
    end
    forever begin
      bit [63:0] fields;
      int count;
      int width;
      int offset;

      if (entry >= list.skip.size()) begin
        problem = "no end entry";
        return 1;
      end
      fields = list.skip[entry];
      count = int'(fields[63:56]);
      width = int'(fields[55:50]);
      offset = int'(fields[49:32]);
      if (count == 0)
        break;
      if (count > BLOCK_IDS || width < 1 || width > 32 || offset != expected_offset) begin
        problem = $sformatf("entry %0d: count %0d width %0d offset %0d", entry, count, width, offset);
        return 1;
      end
      for (int j = 0; j < count; j++) begin
        id_t delta;
        int position;
        delta = 0;
        for (int b = 0; b < width; b++) begin
          position = j * width + b;
          delta[b] = list.words[offset + position / 128][position % 128];
        end
        if (ids.size() > 0 && delta == 0) begin
          problem = $sformatf("entry %0d: zero delta at %0d", entry, j);
          return 1;
        end
        previous = previous + delta;
        ids.push_back(previous);
      end
      if (previous != fields[31:0]) begin
        problem = $sformatf("entry %0d: last %h, decoded %h", entry, fields[31:0], previous);
        return 1;
      end
      if (entry + 1 < list.skip.size() && list.skip[entry + 1][63:56] != 0 && count != BLOCK_IDS) begin
        problem = $sformatf("entry %0d: short block before the end", entry);
        return 1;
      end
      expected_offset += block_words(width);
      entry++;
    end
    for (int e = entry; e < list.skip.size(); e++)
      if (list.skip[e][63:56] != 0) begin
        problem = $sformatf("entry %0d after the end", e);
        return 1;
      end
    return 0;
  endfunction

  // form one fill beat of an answer
  function automatic bit [255:0] skip_beat(pli_list list, int first_entry, int beat);
    bit [255:0] data;
    for (int e = 0; e < 4; e++) begin
      int index;
      index = first_entry + 4 * beat + e;
      data[64 * e +: 64] = index < list.skip.size() ? list.skip[index] : 64'b0;
    end
    return data;
  endfunction

  function automatic bit [255:0] block_beat(pli_list list, int first_word, int beat);
    bit [255:0] data;
    data[127:0] = list.words[first_word + 2 * beat];
    data[255:128] = list.words[first_word + 2 * beat + 1];
    return data;
  endfunction

  // compute query results
  function automatic bit [7:0] built_mask(bit [7:0] mask, int lanes);
    bit [7:0] built = 0;
    for (int k = 0; k < lanes && k < MAX_LANES; k++)
      built[k] = 1'b1;
    return mask & built;
  endfunction

  function automatic void intersect_lists(pli_list lists[MAX_LANES], bit [7:0] mask, int lanes, ref id_t result[$]);
    bit [7:0] used = built_mask(mask, lanes);
    int position[MAX_LANES];
    int first = -1;

    result.delete();
    for (int k = 0; k < MAX_LANES; k++) begin
      position[k] = 0;
      if (used[k] && first < 0)
        first = k;
    end
    if (first < 0)
      return;
    foreach (lists[first].ids[i]) begin
      id_t candidate;
      bit everywhere;
      candidate = lists[first].ids[i];
      everywhere = 1'b1;
      for (int k = 0; k < MAX_LANES; k++)
        if (used[k] && k != first) begin
          while (position[k] < lists[k].ids.size() && lists[k].ids[position[k]] < candidate)
            position[k]++;
          if (position[k] >= lists[k].ids.size() || lists[k].ids[position[k]] != candidate)
            everywhere = 1'b0;
        end
      if (everywhere)
        result.push_back(candidate);
    end
  endfunction

  function automatic void unite_lists(pli_list lists[MAX_LANES], bit [7:0] mask, int lanes, ref id_t result[$]);
    bit [7:0] used = built_mask(mask, lanes);
    int position[MAX_LANES];

    result.delete();
    for (int k = 0; k < MAX_LANES; k++)
      position[k] = 0;
    forever begin
      bit found;
      id_t smallest;
      found = 1'b0;
      smallest = 0;
      for (int k = 0; k < MAX_LANES; k++)
        if (used[k] && position[k] < lists[k].ids.size())
          if (!found || lists[k].ids[position[k]] < smallest) begin
            smallest = lists[k].ids[position[k]];
            found = 1'b1;
          end
      if (!found)
        break;
      result.push_back(smallest);
      for (int k = 0; k < MAX_LANES; k++)
        if (used[k] && position[k] < lists[k].ids.size() && lists[k].ids[position[k]] == smallest)
          position[k]++;
    end
  endfunction

  // make lists
  function automatic void make_stride(ref id_t ids[$], input id_t first, int stride, int count);
    ids.delete();
    for (int i = 0; i < count; i++)
      ids.push_back(first + id_t'(i) * id_t'(stride));
  endfunction

  function automatic void make_random(ref id_t ids[$], input pli_rng rng, int count, id_t first, int max_step);
    id_t value = first;
    ids.delete();
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        int unsigned step;
        step = rng.range(1, max_step);
        if (value > 32'hFFFF_FFFF - step)
          break;
        value = value + step;
      end
      ids.push_back(value);
    end
  endfunction

  // merge two sorted lists without repeats
  function automatic void merge_ids(ref id_t ids[$], input id_t extra[$]);
    id_t merged[$];
    int i = 0;
    int j = 0;
    while (i < ids.size() || j < extra.size()) begin
      id_t next;
      if (j >= extra.size() || (i < ids.size() && ids[i] <= extra[j])) begin
        next = ids[i];
        i++;
      end else begin
        next = extra[j];
        j++;
      end
      if (merged.size() == 0 || merged[$] != next)
        merged.push_back(next);
    end
    ids = merged;
  endfunction

  // check the result beats of one query
  class pli_query;
    int number;
    int slot;
    bit union_op;
    bit [7:0] mask;
    bit [7:0] used;
    pli_list lists[MAX_LANES];
    id_t expected[$];
    int next;
    int beats;
    int empty_beats;
    bit finished;
    longint accepted_at;
    longint first_at;
    longint done_at;

    function new(int number, int slot, bit union_op, bit [7:0] mask, pli_list lists[MAX_LANES], int lanes);
      this.number = number;
      this.slot = slot;
      this.union_op = union_op;
      this.mask = mask;
      this.lists = lists;
      next = 0;
      beats = 0;
      empty_beats = 0;
      finished = 1'b0;
      accepted_at = -1;
      first_at = -1;
      done_at = -1;
      used = built_mask(mask, lanes);
      if (union_op)
        unite_lists(lists, mask, lanes, expected);
      else
        intersect_lists(lists, mask, lanes, expected);
    endfunction

    function string describe();
      string kind = "intersection";
      if (union_op)
        kind = "union";
      return $sformatf("query %0d (slot %0d, %s, mask %h, %0d results)", number, slot, kind, mask, expected.size());
    endfunction

    // return an empty string for a good beat, else the reason
    function string check_beat(bit [255:0] ids, bit [7:0] beat_mask, bit last);
      beats++;
      if (finished)
        return "beat after the last beat";
      if (used == 0 && !last)
        return "empty mask query returned a beat without res_last";

      if (union_op) begin
        if (beat_mask == 0 && !last)
          empty_beats++;
        for (int k = 0; k < 8; k++)
          if (beat_mask[k]) begin
            if (next >= expected.size())
              return $sformatf("extra ID %h at place %0d, all %0d expected IDs seen", ids[32 * k +: 32], k, next);
            if (ids[32 * k +: 32] != expected[next])
              return $sformatf("ID %h at place %0d, expected %h (result %0d)", ids[32 * k +: 32], k, expected[next], next);
            next++;
          end
      end else if (last) begin
        if (beat_mask != 0)
          return $sformatf("last intersection beat with mask %h", beat_mask);
      end else begin
        if (beat_mask != 8'h01)
          return $sformatf("match beat with mask %h", beat_mask);
        if (next >= expected.size())
          return $sformatf("extra match %h, all %0d expected matches seen", ids[31:0], next);
        if (ids[31:0] != expected[next])
          return $sformatf("match %h, expected %h (result %0d)", ids[31:0], expected[next], next);
        next++;
      end

      if (last) begin
        finished = 1'b1;
        if (next != expected.size())
          return $sformatf("res_last after %0d of %0d results, next expected %h", next, expected.size(), expected[next]);
      end
      return "";
    endfunction
  endclass

  // pack port words
  function automatic bit [63:0] command_word(int slot, bit union_op, bit [7:0] mask);
    bit [63:0] word = 0;
    word[1:0] = 2'(slot);
    word[2] = union_op;
    word[15:8] = mask;
    return word;
  endfunction

  function automatic bit [15:0] ring_header(bit write, int hop, bit [1:0] status, bit [7:0] address);
    return {1'b1, write, 4'(hop), status, address};
  endfunction

endpackage
