// Adapter port model

module adapter_model
  import skardu_pkg::*;
  import skardu_model_pkg::*;
  import skardu_tb_pkg::*;
#(
  parameter int ADAPTER = 0
) (
  input  logic         clk,
  input  logic         core_rst_n,
  output logic [287:0] in_flit,
  output logic         in_valid,
  input  logic         in_ready,
  input  logic [287:0] out_flit,
  input  logic         out_valid,
  output logic         out_ready
);

  adapter_link link;
  flit_t  current;
  bit     current_valid;
  bit     current_optional;
  bit     held;
  flit_t  held_flit;
  int     reset_edges;
  int     gap_left;
  bit     trace;

  initial begin
    trace            = $test$plusargs("trace");
    current          = '0;
    current_valid    = 0;
    current_optional = 0;
    held             = 0;
    held_flit        = '0;
    reset_edges      = 0;
    gap_left         = 0;
    in_flit   = '0;
    in_valid  = 1'b0;
    out_ready = 1'b0;
    wait (adapters[ADAPTER] != null);
    link = adapters[ADAPTER];
  end

  // Sample both directions at the rising edge
  always @(posedge clk) begin
    if (link != null) begin
      check_reset();

      if (in_valid && in_ready === 1'b1) begin
        link.accepted++;
        if (link.first_in_cycle < 0)
          link.first_in_cycle = cycle + 1;
        link.last_in_cycle = cycle + 1;
        if (link.watch_in && current === link.watch_in_flit) begin
          link.watch_in_edge = cycle + 1;
          link.watch_in      = 0;
        end
        if (trace)
          $display("[%0d] adapter %s in:  %s tag %h", cycle + 1, link.name,
                   describe(current[HEADER_BITS-1:0]), current[FLIT_BITS-1 -: 32]);
        void'(model.adapter_flit(ADAPTER, current, current_optional || core_in_reset));
        current_valid = 0;
        gap_left = link.gap_cycles;
      end

      if (judging && core_rst_n && reset_edges == 0) begin
        if ($isunknown(out_valid))
          model.error($sformatf("adapter %s: out_valid unknown", link.name));
        if (held && (out_valid !== 1'b1 || out_flit !== held_flit))
          model.error($sformatf("adapter %s: offered flit %s withdrawn or changed before it was taken",
                                link.name, describe(held_flit[HEADER_BITS-1:0])));
        if (out_ready) begin
          link.out_ready_cycles++;
          if (link.count_bubbles && out_valid !== 1'b1) begin
            link.bubbles++;
            if (trace)
              $display("[%0d] adapter %s: out_ready high without a flit", cycle + 1, link.name);
          end
        end
        if (link.watch_out && out_valid === 1'b1 &&
            out_flit[HEADER_BITS-1:0] === link.watch_out_header) begin
          link.watch_out_edge = cycle;
          link.watch_out      = 0;
        end
        if (out_valid === 1'b1 && out_ready) begin
          link.delivered++;
          if (link.first_out_cycle < 0)
            link.first_out_cycle = cycle + 1;
          link.last_out_cycle = cycle + 1;
          if (trace)
            $display("[%0d] adapter %s out: %s tag %h", cycle + 1, link.name,
                     describe(out_flit[HEADER_BITS-1:0]), out_flit[FLIT_BITS-1 -: 32]);
          model.adapter_out(ADAPTER, out_flit);
          remote.observe(ADAPTER, out_flit);
        end
        held      = out_valid === 1'b1 && !out_ready;
        held_flit = out_flit;
      end
      else
        held = 0;
    end
  end

  // Ready low from the third edge of a core reset and at the first edge after it, and
  // valid low from the fourth, as the reset passes the synchronizer and two register stages.
  task automatic check_reset();
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && in_ready !== 1'b0)
        model.error($sformatf("adapter %s: in_ready is %b at edge %0d of a core reset", link.name,
                              in_ready, reset_edges));
      if (reset_edges >= 4 && out_valid !== 1'b0)
        model.error($sformatf("adapter %s: out_valid is %b at edge %0d of a core reset", link.name,
                              out_valid, reset_edges));
    end
    else if (reset_edges > 0) begin
      if (in_ready !== 1'b0)
        model.error($sformatf("adapter %s: in_ready is %b at the first edge after a core reset",
                              link.name, in_ready));
      if (out_valid !== 1'b0)
        model.error($sformatf("adapter %s: out_valid is %b at the first edge after a core reset",
                              link.name, out_valid));
      reset_edges = 0;
    end
  endtask

  // Drive valid, flit and out_ready on the falling edge
  always @(negedge clk) begin
    if (link != null) begin
      if (gap_left > 0)
        gap_left--;
      else if (!current_valid) begin
        flit_t flit;
        if (link.queue.size() > 0) begin
          current          = link.queue.pop_front();
          current_optional = link.queue_optional.pop_front();
          current_valid    = 1;
        end
        else if (judging && remote.next_flit(ADAPTER, flit)) begin
          current          = flit;
          current_optional = 0;
          current_valid    = 1;
        end
      end
      link.busy = current_valid;
      in_valid <= current_valid;
      if (current_valid)
        in_flit <= current;

      case (link.ready_mode)
        0: out_ready <= 1'b1;
        1: out_ready <= $urandom_range(99, 0) < link.ready_percent;
        default: out_ready <= 1'b0;
      endcase
    end
  end

endmodule
