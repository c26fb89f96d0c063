// ----------------------------------------------------------------------
// dcc_ref_model.sv
// Transaction-level reference model of the cache controller
// ----------------------------------------------------------------------

package dcc_ref_model_pkg;

  import dcc_tb_pkg::*;

  // poison as the host may see it
  typedef enum bit [1:0] {
    POISON_NO     = 2'd0,
    POISON_YES    = 2'd1,
    POISON_EITHER = 2'd2
  } poison_t;

  // ----------------------------------------------------------------------
  // Line state
  // ----------------------------------------------------------------------

  // Every version since the last completed write is kept, because a
  // write-back or a victim may carry any of them.
  class dcc_line_state;
    line_data_t      data [$];
    poison_t         poison [$];
    int              version_number [$];
    line_mask_t      covered;
    bit              written;
    int              next_version;
    int              dram_version;
    longint unsigned dram_cycle;

    function new(line_data_t initial_data);
      data.push_back(initial_data);
      poison.push_back(POISON_NO);
      version_number.push_back(0);
      covered = '0;
      written = 0;
      next_version = 1;
      dram_version = 0;
      dram_cycle = 0;
    endfunction

    function line_data_t current_data();
      return data[data.size() - 1];
    endfunction

    function poison_t current_poison();
      return poison[poison.size() - 1];
    endfunction

    function void replace(line_data_t new_data, poison_t new_poison);
      data.delete();
      poison.delete();
      version_number.delete();
      data.push_back(new_data);
      poison.push_back(new_poison);
      version_number.push_back(next_version);
      next_version++;
      covered = '0;
    endfunction

    function int apply_write(line_data_t write_data, line_mask_t mask);
      poison_t new_poison;
      new_poison = current_poison();
      if (mask == FULL_MASK) begin
        new_poison = POISON_NO;
        covered = '0;
      end else if (new_poison != POISON_NO) begin
        // partial writes of different chains need not clear it
        covered = covered | mask;
        if (covered == FULL_MASK)
          new_poison = POISON_EITHER;
      end
      data.push_back(merge_line(current_data(), write_data, mask));
      poison.push_back(new_poison);
      version_number.push_back(next_version);
      written = 1;
      next_version++;
      return next_version - 1;
    endfunction

    function void complete(int completed_version);
      while (version_number.size() > 1 && version_number[1] <= completed_version) begin
        data.pop_front();
        poison.pop_front();
        version_number.pop_front();
      end
    endfunction

    // newest live version with this content, or -1
    function int holds(line_data_t seen_data, bit seen_poison);
      for (int version = data.size() - 1; version >= 0; version--)
        if (data[version] == seen_data)
          if (poison[version] == POISON_EITHER || poison[version] == poison_t'(seen_poison))
            return version_number[version];
      return -1;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------

  typedef struct {
    bit              write;
    line_addr_t      line;
    line_data_t      write_data;
    line_mask_t      mask;
    line_data_t      expected_data;
    poison_t         expected_poison;
    int              version_number;
    longint unsigned accepted;
    longint unsigned started;
    longint unsigned order;
    int              other_tags;
  } request_t;

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  class dcc_ref_model;
    dcc_line_state   lines [line_addr_t];
    request_t        outstanding [bit [15:0]];
    line_data_t      unknown_lines [index_t];
    longint unsigned order_count;
    int              index_users [index_t];
    int              line_users [line_addr_t];
    int              reissues_due [line_addr_t];
    longint unsigned settle_order [line_addr_t];
    bit              unsettled [line_addr_t];
    longint unsigned reads_answered;
    longint unsigned writes_completed;
    longint unsigned poisoned_responses;
    line_data_t      media_data [line_addr_t];
    bit              media_poison [line_addr_t];

    function new();
      order_count = 0;
      reads_answered = 0;
      writes_completed = 0;
      poisoned_responses = 0;
    endfunction

    function dcc_line_state state(line_addr_t line);
      dcc_line_state created;
      line_data_t    initial_data;
      if (!lines.exists(line)) begin
        initial_data = media_pattern(line);
        created = new(initial_data);
        lines[line] = created;
      end
      return lines[line];
    endfunction

    // ------------------------------------------------------------------
    // Set-up and directed changes (only with no request to the line)
    // ------------------------------------------------------------------

    function void set_line(line_addr_t line, line_data_t data, poison_t poison, bit dirty);
      dcc_line_state line_state;
      line_state = state(line);
      line_state.replace(data, poison);
      line_state.dram_version = line_state.next_version - 1;
      if (dirty)
        line_state.written = 1;
    endfunction

    function line_data_t current_data(line_addr_t line);
      return state(line).current_data();
    endfunction

    function poison_t current_poison(line_addr_t line);
      return state(line).current_poison();
    endfunction

    function bit was_written(line_addr_t line);
      return lines.exists(line) && lines[line].written;
    endfunction

    // index whose metadata cannot be decoded, with its data as received
    function void set_unknown(index_t index, line_data_t data);
      unknown_lines[index] = data;
    endfunction

    function void clear_unknown(index_t index);
      unknown_lines.delete(index);
    endfunction

    // ------------------------------------------------------------------
    // Media content
    // ------------------------------------------------------------------

    function line_data_t media_line(line_addr_t line);
      if (media_data.exists(line))
        return media_data[line];
      return media_pattern(line);
    endfunction

    function bit media_line_poison(line_addr_t line);
      return media_poison.exists(line) && media_poison[line];
    endfunction

    function void media_write(line_addr_t line, line_data_t data, bit poison);
      media_data[line] = data;
      media_poison[line] = poison;
    endfunction

    // ------------------------------------------------------------------
    // Host channel events
    // ------------------------------------------------------------------

    // outstanding requests of the line's index with another tag
    function int other_tag_count(line_addr_t line);
      int count;
      count = 0;
      foreach (outstanding[id])
        if (line_index(outstanding[id].line) == line_index(line) && line_tag(outstanding[id].line) != line_tag(line))
          count++;
      return count;
    endfunction

    function bit id_busy(bit [15:0] id);
      return outstanding.exists(id);
    endfunction

    function void count_user(line_addr_t line, int step);
      index_t index;
      index = line_index(line);
      if (!index_users.exists(index))
        index_users[index] = 0;
      if (!line_users.exists(line))
        line_users[line] = 0;
      index_users[index] = index_users[index] + step;
      line_users[line] = line_users[line] + step;
    endfunction

    function void accept_read(bit [15:0] id, line_addr_t line, longint unsigned cycle);
      request_t request;
      if (outstanding.exists(id))
        bench_fail($sformatf("host reused id %04h while outstanding", id));
      request.write = 0;
      request.line = line;
      request.write_data = '0;
      request.mask = '0;
      request.version_number = 0;
      request.accepted = cycle;
      request.started = cycle;
      request.order = order_count++;
      request.other_tags = other_tag_count(line);
      if (unknown_lines.exists(line_index(line))) begin
        request.expected_data = unknown_lines[line_index(line)];
        request.expected_poison = POISON_YES;
      end else begin
        request.expected_data = state(line).current_data();
        request.expected_poison = state(line).current_poison();
      end
      outstanding[id] = request;
      count_user(line, 1);
    endfunction

    // beat 0 of a write already makes its line busy for the checks
    function void begin_write(line_addr_t line);
      count_user(line, 1);
    endfunction

    function void accept_write(bit [15:0] id, line_addr_t line, line_data_t data, line_mask_t mask,
                               longint unsigned cycle, longint unsigned beat0_cycle);
      request_t request;
      if (outstanding.exists(id))
        bench_fail($sformatf("host reused id %04h while outstanding", id));
      request.write = 1;
      request.line = line;
      request.write_data = data;
      request.mask = mask;
      request.expected_data = '0;
      request.accepted = cycle;
      request.started = beat0_cycle;
      request.order = order_count++;
      request.other_tags = other_tag_count(line);
      if (unknown_lines.exists(line_index(line))) begin
        request.expected_poison = POISON_YES;
        request.version_number = -1;
      end else begin
        request.expected_poison = POISON_NO;
        request.version_number = state(line).apply_write(data, mask);
      end
      if (reissues_due.exists(line)) begin
        reissues_due[line]--;
        if (reissues_due[line] == 0) begin
          reissues_due.delete(line);
          settle_order[line] = request.order;
        end
      end
      outstanding[id] = request;
    endfunction

    function void answer_read(bit [15:0] id, line_data_t data, bit poison);
      request_t request;
      if (!outstanding.exists(id)) begin
        bench_fail($sformatf("read response id %04h matches no outstanding request", id));
        return;
      end
      request = outstanding[id];
      if (request.write) begin
        bench_fail($sformatf("read response id %04h answers a write of %s", id, line_name(request.line)));
        return;
      end
      if (data != request.expected_data) begin
        for (int byte_number = 0; byte_number < 64; byte_number++)
          if (data[byte_number * 8 +: 8] != request.expected_data[byte_number * 8 +: 8]) begin
            bench_fail($sformatf("read id %04h %s accepted at cycle %0d: byte %0d is %02h, expected %02h",
                                 id, line_name(request.line), request.accepted, byte_number,
                                 data[byte_number * 8 +: 8], request.expected_data[byte_number * 8 +: 8]));
            return;
          end
      end
      if (request.expected_poison != POISON_EITHER && poison_t'(poison) != request.expected_poison) begin
        bench_fail($sformatf("read id %04h %s accepted at cycle %0d: poison %0d, expected %0d",
                             id, line_name(request.line), request.accepted, poison, request.expected_poison));
        return;
      end
      if (poison)
        poisoned_responses++;
      reads_answered++;
      outstanding.delete(id);
      count_user(request.line, -1);
    endfunction

    function void complete_write(bit [15:0] id, bit poison);
      request_t request;
      if (!outstanding.exists(id)) begin
        bench_fail($sformatf("write completion id %04h matches no outstanding request", id));
        return;
      end
      request = outstanding[id];
      if (!request.write) begin
        bench_fail($sformatf("write completion id %04h answers a read of %s", id, line_name(request.line)));
        return;
      end
      if (poison_t'(poison) != request.expected_poison) begin
        bench_fail($sformatf("write id %04h %s accepted at cycle %0d: completion poison %0d, expected %0d",
                             id, line_name(request.line), request.accepted, poison, request.expected_poison));
        return;
      end
      if (unsettled.exists(request.line) && settle_order.exists(request.line) &&
          request.order >= settle_order[request.line]) begin
        unsettled.delete(request.line);
        settle_order.delete(request.line);
      end
      if (request.version_number > 0 && !unsettled.exists(request.line)) begin
        dcc_line_state line_state;
        line_state = state(request.line);
        if (line_state.dram_version < request.version_number) begin
          bench_fail($sformatf("write id %04h %s completed before dram_wr took a line holding it",
                               id, line_name(request.line)));
          return;
        end
        line_state.complete(request.version_number);
      end
      writes_completed++;
      outstanding.delete(id);
      count_user(request.line, -1);
    endfunction

    // ------------------------------------------------------------------
    // Checks of what the block writes to its neighbours
    // ------------------------------------------------------------------

    function bit index_in_use(index_t index);
      return index_users.exists(index) && index_users[index] > 0;
    endfunction

    function bit line_in_use(line_addr_t line);
      return line_users.exists(line) && line_users[line] > 0;
    endfunction

    // A line written to DRAM or to the media holds one of its live versions.
    // After a reset of clk_core a line with dropped writes is not checked
    // until its writes issued again have taken effect.
    function bit line_content_ok(line_addr_t line, line_data_t data, bit poison);
      if (unsettled.exists(line))
        return 1;
      return state(line).holds(data, poison) >= 0;
    endfunction

    function void note_dram_write(line_addr_t line, line_data_t data, bit poison);
      dcc_line_state line_state;
      int            version;
      line_state = state(line);
      version = line_state.holds(data, poison);
      if (version > line_state.dram_version) begin
        line_state.dram_version = version;
        line_state.dram_cycle = bench_cycle;
      end
    endfunction

    // ------------------------------------------------------------------
    // Reset of clk_core and end of run
    // ------------------------------------------------------------------

    // Drop every outstanding request and return them in acceptance order.
    // The host issues them again, writes first, so that no read meets a
    // write whose first issue may or may not have taken effect.
    function void core_reset(ref request_t dropped [$]);
      request_t ordered [$];
      dropped.delete();
      foreach (outstanding[id])
        ordered.push_back(outstanding[id]);
      ordered.sort() with (item.order);
      foreach (ordered[position])
        if (ordered[position].write) begin
          dropped.push_back(ordered[position]);
          unsettled[ordered[position].line] = 1;
          settle_order.delete(ordered[position].line);
          if (!reissues_due.exists(ordered[position].line))
            reissues_due[ordered[position].line] = 0;
          reissues_due[ordered[position].line]++;
        end
      foreach (ordered[position])
        if (!ordered[position].write)
          dropped.push_back(ordered[position]);
      outstanding.delete();
      index_users.delete();
      line_users.delete();
    endfunction

    function int pending();
      return outstanding.num();
    endfunction

    function longint unsigned oldest_accepted();
      longint unsigned oldest;
      oldest = 64'hFFFF_FFFF_FFFF_FFFF;
      foreach (outstanding[id])
        if (outstanding[id].accepted < oldest)
          oldest = outstanding[id].accepted;
      return oldest;
    endfunction

    function string describe_pending();
      string text;
      int    shown;
      text = "";
      shown = 0;
      foreach (outstanding[id]) begin
        if (shown < 4)
          text = {text, $sformatf(" [id %04h %s %s accepted %0d]", id, outstanding[id].write ? "write" : "read",
                                  line_name(outstanding[id].line), outstanding[id].accepted)};
        shown++;
      end
      return text;
    endfunction
  endclass

  dcc_ref_model scoreboard;

endpackage
