// Skardu-ELF reference model

package skardu_model_pkg;
  timeunit 1ns;
  timeprecision 1fs;

  import skardu_pkg::*;

  typedef logic [FLIT_BITS-1:0]    flit_t;
  typedef logic [HEADER_BITS-1:0]  header_t;
  typedef logic [PAYLOAD_BITS-1:0] payload_t;

  // Register addresses
  localparam int ADDR_ID           = 'h000;
  localparam int ADDR_STATUS       = 'h001;
  localparam int ADDR_LOCAL_DIE    = 'h002;
  localparam int ADDR_FRAME_LENGTH = 'h003;
  localparam int ADDR_SHARE        = 'h004;
  localparam int ADDR_CREDIT_INIT  = 'h005;
  localparam int ADDR_CONTROL      = 'h006;
  localparam int ADDR_RELEASES_A   = 'h007;
  localparam int ADDR_RELEASES_B   = 'h008;
  localparam int ADDR_MASK_A       = 'h010;
  localparam int ADDR_MASK_B       = 'h018;
  localparam int ADDR_ROUTE        = 'h100;

  // STATUS bits
  localparam int STATUS_RX_OVERFLOW = 0;
  localparam int STATUS_RX_FRAMING  = 2;
  localparam int STATUS_STRAY       = 4;

  localparam int MAX_DIES      = 128;
  localparam int MASK_DIES     = 96;
  localparam int ORIGINS       = 5;
  localparam int ORIGIN_BARRIER = 4;

  // Build a flit header
  function automatic header_t make_header(logic [1:0] kind, int dest, int src, int parity,
                                          int field, bit write = 0);
    header_t header;
    header = '0;
    header[HDR_TYPE_LSB +: 2]           = kind;
    header[HDR_DEST_LSB +: DIE_BITS]    = dest[DIE_BITS-1:0];
    header[HDR_SRC_LSB +: DIE_BITS]     = src[DIE_BITS-1:0];
    header[HDR_PARITY]                  = parity[0];
    header[HDR_FIELD_LSB +: FIELD_BITS] = field[FIELD_BITS-1:0];
    header[HDR_WRITE]                   = write;
    return header;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      FLIT_DATA:   return "data";
      FLIT_MARKER: return "marker";
      FLIT_CREDIT: return "credit";
      default:     return "config";
    endcase
  endfunction

  function automatic string describe(header_t header);
    return $sformatf("%s dest %0d src %0d parity %0d field %0d", kind_name(header_type(header)),
                     int'(header_dest(header)), int'(header_src(header)),
                     int'(header_parity(header)), int'(header_field(header)));
  endfunction

  // Queue of handles. Arrays of these stand in for arrays of queues of handles, whose
  // push_back replaces the queue in one of the simulators.
  class fifo #(type T = int);
    T items[$];

    function void push_back(T item);
      items.push_back(item);
    endfunction

    function T pop_front();
      return items.pop_front();
    endfunction

    function T get(int i);
      return items[i];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void delete_at(int i);
      items.delete(i);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // One flit or word the bench waits for at an output
  class expect_item;
    flit_t   flit;
    bit      header_only;
    bit      optional;
    longint  not_before;
    int      origin;

    function new(flit_t flit, int origin, longint not_before);
      this.flit       = flit;
      this.origin     = origin;
      this.not_before = not_before;
    endfunction

    function bit fits(flit_t seen);
      if (header_only)
        return seen[HEADER_BITS-1:0] === flit[HEADER_BITS-1:0];
      return seen === flit;
    endfunction
  endclass

  // One frame expected on a transmit lane
  class expected_frame;
    int        length;
    bit        parity;
    int        die;
    longint    not_before;
    payload_t  data[];
    bit        known[];

    function new(int length);
      this.length = length;
      data  = new[length];
      known = new[length];
    endfunction
  endclass

  // A flit held in a packer's queue
  class packer_entry;
    flit_t   flit;
    bit      optional;
    expect_item result;
  endclass

  // Configuration answer
  class expected_answer;
    int      address;
    logic [31:0] value;
    longint  cycle;
  endclass

  class skardu_model;
    // NUM_DIES is learnt from the first read of ID
    int      num_dies = 64;
    bit      learn_num_dies = 1;
    int      errors;
    int      error_limit = 30;
    longint  cycle;
    bit      verbose;

    // Registers
    logic [6:0]  local_die[2];
    logic [8:0]  frame_length[2];
    logic [8:0]  share[2];
    logic [8:0]  credit_init[2];
    logic [MASK_DIES-1:0] mask[2];
    logic [1:0]  route[MAX_DIES];
    logic [4:0]  status;
    logic [4:0]  status_unsure;
    logic [15:0] release_count[2];

    // Packer credits, per die port, destination and parity
    int          credit[2][MAX_DIES][2];
    bit          open[2][MAX_DIES][2];
    fifo #(packer_entry) packer_queue[2];

    // Frame slots
    payload_t    slot[2][2][SLOT_FLITS];
    bit          slot_known[2][2][SLOT_FLITS];

    // Barrier counts
    int          count[2][2][MAX_DIES];
    bit          marker_seen[2][2][MAX_DIES];
    int          marker_count[2][2][MAX_DIES];
    int          next_parity[2];
    int          releases[2];

    // Expected outputs, one ordered stream per output and origin, indexed by stream_index
    fifo #(expect_item)     adapter_expect[2 * ORIGINS];
    fifo #(expect_item)     credit_expect[2 * ORIGINS];
    fifo #(expected_frame)  frame_expect[2];
    fifo #(expected_answer) answer_expect[2];

    // Answers handed to the test unchecked, for accesses whose value the model cannot know
    bit          collect_answers[2];
    fifo #(expected_answer) answer_log[2];

    // Counters for the summary
    int          delivered_adapter[2];
    int          delivered_frames[2];
    int          delivered_credits[2];
    int          answers[2];
    int          lost_optional;

    function new();
      for (int i = 0; i < 2 * ORIGINS; i++) begin
        adapter_expect[i] = new;
        credit_expect[i]  = new;
      end
      for (int port = 0; port < 2; port++) begin
        packer_queue[port]  = new;
        frame_expect[port]  = new;
        answer_expect[port] = new;
        answer_log[port]    = new;
      end
      reset_core();
    endfunction

    function int stream_index(int port, int origin);
      return port * ORIGINS + origin;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR @%0d: %s", cycle, text);
      else if (errors == error_limit + 1)
        $display("BENCH ERROR @%0d: further errors counted, not printed", cycle);
    endfunction

    function void note(string text);
      if (verbose)
        $display("model @%0d: %s", cycle, text);
    endfunction

    // Reset values of registers and state
    function void reset_registers();
      local_die[0]    = 7'd0;
      local_die[1]    = 7'd1;
      frame_length[0] = 9'd256;
      frame_length[1] = 9'd256;
      share[0]        = 9'd4;
      share[1]        = 9'd4;
      credit_init[0]  = 9'd4;
      credit_init[1]  = 9'd4;
      mask[0]         = '0;
      mask[1]         = '0;
      status          = '0;
      status_unsure   = '0;
      release_count   = '{16'd0, 16'd0};
      for (int d = 0; d < MAX_DIES; d++) begin
        if (d < 2)
          route[d] = d[1:0];
        else
          route[d] = (d % 2 == 0) ? 2'd2 : 2'd3;
      end
    endfunction

    function void load_credit(int port);
      for (int d = 0; d < MAX_DIES; d++) begin
        credit[port][d][0] = credit_init[port];
        open[port][d][0]   = 1;
        credit[port][d][1] = 0;
        open[port][d][1]   = 0;
      end
    endfunction

    function void clear_barrier(int port);
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < MAX_DIES; s++) begin
          count[port][p][s]        = 0;
          marker_seen[port][p][s]  = 0;
          marker_count[port][p][s] = 0;
        end
      next_parity[port] = 0;
    endfunction

    // Core reset: the slots keep their data, which the model no longer knows
    function void reset_core();
      reset_registers();
      for (int port = 0; port < 2; port++) begin
        load_credit(port);
        clear_barrier(port);
        packer_queue[port].clear();
        frame_expect[port].clear();
        answer_expect[port].clear();
        for (int origin = 0; origin < ORIGINS; origin++) begin
          adapter_expect[stream_index(port, origin)].clear();
          credit_expect[stream_index(port, origin)].clear();
        end
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < SLOT_FLITS; i++)
            slot_known[port][p][i] = 0;
      end
    endfunction

    // Mark every pending expectation optional while a core reset takes effect
    function void core_reset_begin();
      for (int port = 0; port < 2; port++)
        for (int origin = 0; origin < ORIGINS; origin++) begin
          for (int i = 0; i < adapter_expect[stream_index(port, origin)].size(); i++)
            adapter_expect[stream_index(port, origin)].get(i).optional = 1;
          for (int i = 0; i < credit_expect[stream_index(port, origin)].size(); i++)
            credit_expect[stream_index(port, origin)].get(i).optional = 1;
        end
    endfunction

    function int frame_flits(int port);
      if (frame_length[port] >= 1 && frame_length[port] <= 256)
        return frame_length[port];
      return 256;
    endfunction

    function int output_of(int dest);
      return route[dest];
    endfunction

    function int port_of_die(int die);
      if (local_die[0] == die[6:0])
        return 0;
      if (local_die[1] == die[6:0])
        return 1;
      return -1;
    endfunction

    // Die port flit: configuration goes to the registers, the rest waits in the packer
    function packer_entry die_flit(int port, flit_t flit, bit optional);
      packer_entry entry;
      entry = new;
      entry.flit     = flit;
      entry.optional = optional;
      packer_queue[port].push_back(entry);
      packer_advance(port);
      return entry;
    endfunction

    // Take packer heads while their credit rule allows
    function void packer_advance(int port);
      while (packer_queue[port].size() > 0) begin
        packer_entry entry;
        header_t header;
        int dest;
        int parity;
        entry  = packer_queue[port].get(0);
        header = entry.flit[HEADER_BITS-1:0];
        dest   = header_dest(header);
        parity = header_parity(header);
        case (header_type(header))
          FLIT_DATA: begin
            if (!open[port][dest][parity] || credit[port][dest][parity] == 0)
              return;
            credit[port][dest][parity]--;
          end
          FLIT_MARKER: begin
            if (!open[port][dest][parity])
              return;
            credit[port][dest][parity] = 0;
            open[port][dest][parity]   = 0;
          end
          default: ;
        endcase
        void'(packer_queue[port].pop_front());
        if (header_type(header) == FLIT_CONFIG)
          config_access(port, entry.flit);
        else
          entry.result = crossbar(port, entry.flit, entry.optional);
      end
    endfunction

    // Adapter input flit
    function expect_item adapter_flit(int adapter, flit_t flit, bit optional);
      return crossbar(PORT_ADPT_A + adapter, flit, optional);
    endfunction

    // Route one flit through the crossbar
    function expect_item crossbar(int input_port, flit_t flit, bit optional);
      header_t header;
      int      out;
      expect_item item;
      header = flit[HEADER_BITS-1:0];
      out    = output_of(header_dest(header));
      if (header_type(header) == FLIT_CONFIG) begin
        if (!optional)
          status[STATUS_STRAY] = 1;
        else
          status_unsure[STATUS_STRAY] = 1;
        return null;
      end
      if (out >= PORT_ADPT_A) begin
        item = new(flit, input_port, cycle);
        item.optional = optional;
        adapter_expect[stream_index(out - PORT_ADPT_A, input_port)].push_back(item);
        return item;
      end
      case (header_type(header))
        FLIT_DATA: begin
          int p;
          int offset;
          p      = header_parity(header);
          offset = header_field(header);
          if (offset < SLOT_FLITS) begin
            slot[out][p][offset]       = flit[FLIT_BITS-1:HEADER_BITS];
            slot_known[out][p][offset] = !optional;
          end
          count[out][p][header_src(header)]++;
          try_release(out);
        end
        FLIT_MARKER: begin
          int p;
          p = header_parity(header);
          marker_seen[out][p][header_src(header)]  = 1;
          marker_count[out][p][header_src(header)] = header_field(header);
          try_release(out);
        end
        FLIT_CREDIT: begin
          item = new(flit, input_port, cycle);
          item.header_only = 1;
          item.optional    = optional;
          credit_expect[stream_index(out, input_port)].push_back(item);
          apply_credit(out, header);
          return item;
        end
        default: ;
      endcase
      return null;
    endfunction

    function void apply_credit(int port, header_t header);
      int s;
      int p;
      s = header_src(header);
      p = header_parity(header);
      credit[port][s][p] = header_field(header);
      open[port][s][p]   = 1;
      packer_advance(port);
    endfunction

    function bit frame_complete(int port, int p);
      bit any;
      any = 0;
      for (int s = 0; s < MASK_DIES && s < num_dies; s++) begin
        if (!mask[port][s])
          continue;
        any = 1;
        if (!marker_seen[port][p][s] || count[port][p][s] != marker_count[port][p][s])
          return 0;
      end
      // An empty mask has no sources, so it never completes a frame
      return any;
    endfunction

    // Release frames in parity order while complete
    function void try_release(int port);
      while (frame_complete(port, next_parity[port])) begin
        int p;
        int length;
        expected_frame frame;
        p      = next_parity[port];
        length = frame_flits(port);
        frame  = new(length);
        frame.parity     = p[0];
        frame.die        = local_die[port];
        frame.not_before = cycle;
        for (int i = 0; i < length; i++) begin
          frame.data[i]  = slot[port][p][i];
          frame.known[i] = slot_known[port][p][i];
        end
        frame_expect[port].push_back(frame);
        note($sformatf("release die port %0d parity %0d length %0d", port, p, length));
        for (int s = 0; s < MASK_DIES && s < num_dies; s++) begin
          if (!mask[port][s])
            continue;
          count[port][p][s]        = 0;
          marker_seen[port][p][s]  = 0;
          marker_count[port][p][s] = 0;
        end
        next_parity[port] = 1 - p;
        releases[port]++;
        release_count[port]++;
        for (int s = 0; s < MASK_DIES && s < num_dies; s++) begin
          header_t header;
          int out;
          expect_item item;
          if (!mask[port][s])
            continue;
          header = make_header(FLIT_CREDIT, s, local_die[port], 1 - p, share[port]);
          out    = output_of(s);
          item   = new({256'b0, header}, ORIGIN_BARRIER, cycle);
          item.header_only = 1;
          if (out >= PORT_ADPT_A)
            adapter_expect[stream_index(out - PORT_ADPT_A, ORIGIN_BARRIER)].push_back(item);
          else begin
            credit_expect[stream_index(out, ORIGIN_BARRIER)].push_back(item);
            apply_credit(out, header);
          end
        end
      end
    endfunction

    // Register read value
    function logic [31:0] read_register(int address);
      logic [31:0] value;
      value = '0;
      if (address == ADDR_ID)
        value = {16'h5E1F, 8'h00, num_dies[7:0]};
      else if (address == ADDR_STATUS)
        value = {27'b0, status};
      else if (address == ADDR_LOCAL_DIE)
        value = {17'b0, local_die[1], 1'b0, local_die[0]};
      else if (address == ADDR_FRAME_LENGTH)
        value = {7'b0, frame_length[1], 7'b0, frame_length[0]};
      else if (address == ADDR_SHARE)
        value = {7'b0, share[1], 7'b0, share[0]};
      else if (address == ADDR_CREDIT_INIT)
        value = {7'b0, credit_init[1], 7'b0, credit_init[0]};
      else if (address == ADDR_RELEASES_A || address == ADDR_RELEASES_B)
        value = {16'b0, release_count[address - ADDR_RELEASES_A]};
      else if (address >= ADDR_MASK_A && address < ADDR_MASK_A + 3)
        value = mask[0][(address - ADDR_MASK_A) * 32 +: 32];
      else if (address >= ADDR_MASK_B && address < ADDR_MASK_B + 3)
        value = mask[1][(address - ADDR_MASK_B) * 32 +: 32];
      else if (address >= ADDR_ROUTE && address < ADDR_ROUTE + num_dies)
        value = {30'b0, route[address - ADDR_ROUTE]};
      return value;
    endfunction

    function void write_register(int address, logic [31:0] value);
      if (address == ADDR_STATUS)
        status = status & ~value[4:0];
      else if (address == ADDR_LOCAL_DIE) begin
        local_die[0] = value[6:0];
        local_die[1] = value[14:8];
      end
      else if (address == ADDR_FRAME_LENGTH) begin
        frame_length[0] = value[8:0];
        frame_length[1] = value[24:16];
      end
      else if (address == ADDR_SHARE) begin
        share[0] = value[8:0];
        share[1] = value[24:16];
      end
      else if (address == ADDR_CREDIT_INIT) begin
        credit_init[0] = value[8:0];
        credit_init[1] = value[24:16];
      end
      else if (address == ADDR_CONTROL) begin
        for (int port = 0; port < 2; port++)
          if (value[port]) begin
            load_credit(port);
            packer_advance(port);
          end
      end
      else if (address == ADDR_RELEASES_A || address == ADDR_RELEASES_B)
        release_count[address - ADDR_RELEASES_A] = '0;
      else if (address >= ADDR_MASK_A && address < ADDR_MASK_A + 3)
        write_mask(0, address - ADDR_MASK_A, value);
      else if (address >= ADDR_MASK_B && address < ADDR_MASK_B + 3)
        write_mask(1, address - ADDR_MASK_B, value);
      else if (address >= ADDR_ROUTE && address < ADDR_ROUTE + num_dies)
        route[address - ADDR_ROUTE] = value[1:0];
    endfunction

    function void write_mask(int port, int index, logic [31:0] value);
      for (int b = 0; b < 32; b++)
        if (index * 32 + b < num_dies)
          mask[port][index * 32 + b] = value[b];
      try_release(port);
    endfunction

    // Configuration flit from a die port
    function void config_access(int port, flit_t flit);
      header_t header;
      int address;
      expected_answer answer;
      header  = flit[HEADER_BITS-1:0];
      address = header_field(header);
      if (header[HDR_WRITE])
        write_register(address, flit[63:32]);
      if (collect_answers[port])
        return;
      answer = new;
      answer.address = address;
      answer.value   = read_register(address);
      answer_expect[port].push_back(answer);
      note($sformatf("config port %0d address %03h %s answer %08h", port, address,
                     header[HDR_WRITE] ? "write" : "read", answer.value));
    endfunction

    // Error events the bench provokes on purpose
    function void expect_status(int bit_index, bit sure = 1);
      if (sure)
        status[bit_index] = 1;
      else
        status_unsure[bit_index] = 1;
    endfunction

    // Match a flit against the head of each stream at one output
    function expect_item take(bit credit_stream, int port, flit_t seen);
      expect_item found;
      found = null;
      for (int origin = 0; origin < ORIGINS && found == null; origin++) begin
        int index;
        index = stream_index(port, origin);
        if (credit_stream)
          found = take_from(credit_expect[index], seen, origin == ORIGIN_BARRIER);
        else
          found = take_from(adapter_expect[index], seen, origin == ORIGIN_BARRIER);
      end

      // Deeper in an ordered stream: the flits before it were lost, or it overtook them
      for (int origin = 0; origin < ORIGIN_BARRIER && found == null; origin++) begin
        fifo #(expect_item) stream;
        string where;
        if (credit_stream) begin
          stream = credit_expect[stream_index(port, origin)];
          where  = $sformatf("credit words of die port %s", port ? "B" : "A");
        end
        else begin
          stream = adapter_expect[stream_index(port, origin)];
          where  = $sformatf("adapter %s output", port ? "B" : "A");
        end
        for (int i = 1; i < stream.size() && found == null; i++)
          if (stream.get(i).fits(seen)) begin
            error($sformatf("%s: %s arrived, but %0d earlier flits of crossbar input %0d did not (first: %s)",
                            where, describe(seen[HEADER_BITS-1:0]), i, origin,
                            describe(stream.get(0).flit[HEADER_BITS-1:0])));
            found = stream.get(i);
            for (int k = 0; k <= i; k++)
              void'(stream.pop_front());
          end
      end
      return found;
    endfunction

    // Ordered streams give their head, or a later entry past optional ones; the barrier's
    // credit flits come in any order
    function expect_item take_from(fifo #(expect_item) stream, flit_t seen, bit any_order);
      for (int i = 0; i < stream.size(); i++) begin
        expect_item item;
        item = stream.get(i);
        if (item.fits(seen)) begin
          if (any_order)
            stream.delete_at(i);
          else begin
            for (int k = 0; k < i; k++) begin
              lost_optional++;
              void'(stream.pop_front());
            end
            void'(stream.pop_front());
          end
          return item;
        end
        if (!item.optional && !any_order)
          return null;
      end
      return null;
    endfunction

    function string heads(bit credit_stream, int port);
      string text;
      text = "";
      for (int origin = 0; origin < ORIGINS; origin++) begin
        expect_item head;
        int size;
        int index;
        index = stream_index(port, origin);
        size  = credit_stream ? credit_expect[index].size() : adapter_expect[index].size();
        if (size == 0)
          continue;
        head = credit_stream ? credit_expect[index].get(0) : adapter_expect[index].get(0);
        text = {text, $sformatf(" [origin %0d: %s, %0d waiting]", origin,
                describe(head.flit[HEADER_BITS-1:0]), size)};
        if (head.optional)
          text = {text, " (head optional)"};
      end
      if (text == "")
        text = " none";
      return text;
    endfunction

    // Flit taken at an adapter output
    function void adapter_out(int adapter, flit_t seen);
      expect_item item;
      item = take(0, adapter, seen);
      if (item == null) begin
        error($sformatf("adapter %s output: unexpected flit %s payload %h; expected heads:%s",
                        adapter ? "B" : "A", describe(seen[HEADER_BITS-1:0]),
                        seen[FLIT_BITS-1:HEADER_BITS], heads(0, adapter)));
        return;
      end
      if (cycle < item.not_before)
        error($sformatf("adapter %s output: %s delivered at cycle %0d, before it could pass at %0d",
                        adapter ? "B" : "A", describe(seen[HEADER_BITS-1:0]), cycle,
                        item.not_before));
      delivered_adapter[adapter]++;
    endfunction

    // Credit word on a transmit lane
    function void credit_word(int port, header_t header);
      expect_item item;
      item = take(1, port, {256'b0, header});
      if (item == null) begin
        error($sformatf("die port %s: unexpected credit word %s; expected heads:%s",
                        port ? "B" : "A", describe(header), heads(1, port)));
        return;
      end
      delivered_credits[port]++;
    endfunction

    function void answer_word(int port, int address, logic [31:0] value);
      expected_answer answer;
      if (collect_answers[port]) begin
        answer = new;
        answer.address = address;
        answer.value   = value;
        answer.cycle   = cycle;
        answer_log[port].push_back(answer);
        answers[port]++;
        return;
      end
      if (answer_expect[port].size() == 0) begin
        error($sformatf("die port %s: unexpected configuration answer address %03h value %08h",
                        port ? "B" : "A", address, value));
        return;
      end
      answer = answer_expect[port].pop_front();
      answers[port]++;
      if (address == ADDR_ID && learn_num_dies) begin
        learn_num_dies = 0;
        num_dies = value[7:0];
        if (value[31:8] != 24'h5E1F00 || num_dies < 16 || num_dies > 96)
          error($sformatf("ID reads %08h, expected 5e1f00 and NUM_DIES from 16 to 96", value));
        else
          $display("ID %08h: NUM_DIES is %0d", value, num_dies);
        return;
      end
      if (answer.address != address)
        error($sformatf("die port %s: configuration answer for address %03h, expected %03h",
                        port ? "B" : "A", address, answer.address));
      else if (address == ADDR_STATUS &&
               ((answer.value[4:0] ^ value[4:0]) & ~status_unsure) == 0 && value[31:5] == 0)
        return;
      else if (answer.value !== value)
        error($sformatf("die port %s: register %03h reads %08h, expected %08h",
                        port ? "B" : "A", address, value, answer.value));
    endfunction

    // Count expectations still open
    function int pending_mandatory(output string text);
      int total;
      text  = "";
      total = 0;
      for (int port = 0; port < 2; port++) begin
        for (int origin = 0; origin < ORIGINS; origin++) begin
          for (int i = 0; i < adapter_expect[stream_index(port, origin)].size(); i++) begin
            expect_item item;
            item = adapter_expect[stream_index(port, origin)].get(i);
            if (item.optional)
              continue;
            if (total < 16)
              text = {text, $sformatf("\n  adapter %s output, origin %0d: %s", port ? "B" : "A",
                      origin, describe(item.flit[HEADER_BITS-1:0]))};
            total++;
          end
          for (int i = 0; i < credit_expect[stream_index(port, origin)].size(); i++) begin
            expect_item item;
            item = credit_expect[stream_index(port, origin)].get(i);
            if (item.optional)
              continue;
            if (total < 16)
              text = {text, $sformatf("\n  die port %s credit word, origin %0d: %s",
                      port ? "B" : "A", origin, describe(item.flit[HEADER_BITS-1:0]))};
            total++;
          end
        end
        for (int i = 0; i < frame_expect[port].size(); i++) begin
          if (total < 16)
            text = {text, $sformatf("\n  die port %s frame parity %0d length %0d", port ? "B" : "A",
                    frame_expect[port].get(i).parity, frame_expect[port].get(i).length)};
          total++;
        end
        for (int i = 0; i < answer_expect[port].size(); i++) begin
          if (total < 16)
            text = {text, $sformatf("\n  die port %s answer for address %03h", port ? "B" : "A",
                    answer_expect[port].get(i).address)};
          total++;
        end
        for (int i = 0; i < packer_queue[port].size(); i++)
          if (!packer_queue[port].get(i).optional) begin
            if (total < 16)
              text = {text, $sformatf("\n  die port %s packer holds %s", port ? "B" : "A",
                      describe(packer_queue[port].get(i).flit[HEADER_BITS-1:0]))};
            total++;
          end
      end
      return total;
    endfunction
  endclass

endpackage
