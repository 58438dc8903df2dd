// Pilot receiver that checks each burst, keeps the store tags and packs pilots into store words.
module pil_ingest (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pil_valid,
  input  logic         pil_first,
  input  logic         pil_last,
  input  logic [2:0]   pil_port,
  input  logic [3:0]   pil_sym,
  input  logic [8:0]   pil_rb,
  input  logic [8:0]   pil_nrb,
  input  logic [11:0]  pil_i,
  input  logic [11:0]  pil_q,
  input  logic         credit_sent,

  output logic         sym_start,
  output logic [2:0]   sym_port,
  output logic [3:0]   sym_sym,
  output logic [8:0]   sym_first_rb,
  output logic [8:0]   sym_nrb,
  output logic         sym_store,
  output logic         sym_prev_en,
  output logic [10:0]  sym_prev_lo,
  output logic [10:0]  sym_prev_hi,

  output logic         rx_busy,
  output logic         wr_store,
  output logic [10:0]  wr_done_g,
  output logic         wr_req,
  output logic         wr_sel,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_gnt,

  output logic [8:0]   tag_err_rb0,
  output logic [8:0]   tag_err_rb1,
  output logic         perr_pulse,
  output logic         drop_pulse,
  output logic         pil_seen
);

  localparam logic [8:0]  NO_ERROR = 9'd511;
  localparam logic [10:0] ALL_DONE = 11'd2047;

  // INPUT REGISTER
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [2:0]  in_port;
  logic [3:0]  in_sym;
  logic [8:0]  in_rb;
  logic [8:0]  in_nrb;
  logic [23:0] in_pilot;                 // {Q, I}

  // in_valid has no reset. The unit's reset is registered at the top and lasts one edge past the
  // pin, so a pilot sampled while core_rst_n is low meets a receiver that is still in reset.
  always_ff @(posedge clk) begin
    in_valid <= pil_valid;
    in_first <= pil_first;
    in_last  <= pil_last;
    in_port  <= pil_port;
    in_sym   <= pil_sym;
    in_rb    <= pil_rb;
    in_nrb   <= pil_nrb;
    in_pilot <= {pil_q, pil_i};
  end

  assign pil_seen = in_valid;

  // STATE
  logic [1:0]  credits;
  logic        open;                     // positions 1 .. 6 nrb - 1 are due
  logic        store_next;
  logic [2:0]  pos_k;                    // pilot within the RB
  logic [8:0]  pos_rb;                   // allocation-relative RB
  logic [8:0]  rb_left;                  // RBs after this one
  logic [8:0]  exp_rb;                   // absolute RB due at this position
  logic [1:0]  lane;
  logic [8:0]  word;
  logic [2:0]  port0;
  logic [3:0]  sym0;
  logic [8:0]  nrb0;
  logic        sym_err;

  // store tags
  logic [1:0]        tag_valid;
  logic [1:0][2:0]   tag_port;
  logic [1:0][3:0]   tag_sym_next;         // symbol count plus one
  logic [1:0][10:0]  tag_lo;
  logic [1:0][10:0]  tag_hi;
  logic [1:0][8:0]   tag_err_rb;

  // SYMBOL START
  logic        closed_pilot;
  logic [9:0]  alloc_end;
  logic        alloc_bad;
  logic [8:0]  first_rb;
  logic [9:0]  first_rb3;                // 3 * first RB
  logic        start_err;
  logic        other;
  logic        same_burst;               // port and symbol of the burst's first pilot
  logic        burst_on;                 // the last symbol's burst has not ended
  logic        rest_pilot;

  // The rest of a burst is dropped and counted, with or without a credit: a pilot after the
  // receiver closes that continues the burst (no cycle without a pilot since, no pil_first, the
  // port and symbol of the burst's first pilot), up to and including the one with pil_last.
  assign closed_pilot = in_valid && !open;
  assign same_burst   = in_port == port0 && in_sym == sym0;
  assign rest_pilot   = closed_pilot && burst_on && !in_first && same_burst;
  assign sym_start    = closed_pilot && credits != 2'd0 && !rest_pilot;

  // A fitting allocation never starts above RB 272, so clamping the first RB covers both cases.
  assign alloc_end = {1'b0, in_rb} + {1'b0, in_nrb};
  assign alloc_bad = in_nrb == 9'd0 || alloc_end > 10'd273;
  assign first_rb  = in_rb > 9'd272 ? 9'd272 : in_rb;
  assign first_rb3 = {1'b0, first_rb} + {first_rb, 1'b0};
  assign start_err = !in_first || in_last || alloc_bad;

  assign other        = !store_next;
  assign sym_port     = in_port;
  assign sym_sym      = in_sym;
  assign sym_first_rb = first_rb;
  assign sym_nrb      = alloc_bad ? 9'd1 : in_nrb;
  assign sym_store    = store_next;
  assign sym_prev_lo  = tag_lo[other];
  assign sym_prev_hi  = tag_hi[other];
  assign sym_prev_en  = tag_valid[other] && tag_port[other] == in_port
                        && tag_sym_next[other] == in_sym && tag_err_rb[other] == NO_ERROR;

  // POSITION CHECKS
  logic        at_last;
  logic        pos_err;
  logic [23:0] pilot;

  assign at_last = pos_k == 3'd5 && rb_left == 9'd0;
  assign pos_err = !in_valid || in_rb != exp_rb || !same_burst
                   || in_nrb != nrb0 || in_first || in_last != at_last;
  assign pilot   = in_valid ? in_pilot : 24'd0;

  // RECEIVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= 2'd1;
      open       <= 1'b0;
      store_next <= 1'b0;
    end else begin
      credits <= credits + {1'b0, credit_sent} - {1'b0, sym_start};
      if (sym_start) begin
        open       <= 1'b1;
        store_next <= !store_next;
      end else if (open && at_last) begin
        open <= 1'b0;
      end
    end
  end

  // A cycle without a pilot, pil_first or pil_last ends the burst, open or closed; after the
  // close, so does a pilot of another port or symbol, which is taken as the next burst's first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_on <= 1'b0;
    end else if (sym_start) begin
      burst_on <= !in_last;
    end else if (!in_valid || in_first || in_last || (!open && !same_burst)) begin
      burst_on <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start) begin
      pos_k   <= 3'd1;
      pos_rb  <= 9'd0;
      rb_left <= sym_nrb - 9'd1;
      exp_rb  <= first_rb;
      lane    <= {first_rb[0], 1'b1};
      word    <= first_rb3[9:1];
      port0   <= in_port;
      sym0    <= in_sym;
      nrb0    <= in_nrb;
      sym_err <= start_err;
    end else if (open) begin
      if (pos_k == 3'd5) begin
        pos_k   <= 3'd0;
        pos_rb  <= pos_rb + 9'd1;
        rb_left <= rb_left - 9'd1;
        exp_rb  <= exp_rb + 9'd1;
      end else begin
        pos_k <= pos_k + 3'd1;
      end
      lane <= lane + 2'd1;
      if (lane == 2'd3) begin
        word <= word + 9'd1;
      end
      sym_err <= sym_err || pos_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      perr_pulse <= open && at_last && (sym_err || pos_err);
      drop_pulse <= closed_pilot && (credits == 2'd0 || rest_pilot);
    end
  end

  // STORE TAGS
  logic [9:0] last_rb3;

  assign last_rb3 = {1'b0, exp_rb} + {exp_rb, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid  <= 2'b00;
      tag_err_rb <= {NO_ERROR, NO_ERROR};
    end else if (sym_start) begin
      tag_valid[store_next]  <= 1'b1;
      tag_err_rb[store_next] <= start_err ? 9'd0 : NO_ERROR;
    end else if (open && pos_err && !sym_err) begin
      tag_err_rb[wr_store] <= pos_rb;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start) begin
      tag_port[store_next]     <= in_port;
      tag_sym_next[store_next] <= in_sym + 4'd1;
      tag_lo[store_next]       <= {first_rb3, 1'b0};
    end
    if (open && at_last) begin
      tag_hi[wr_store] <= {last_rb3, 1'b0} + 11'd5;
    end
  end

  assign tag_err_rb0 = tag_err_rb[0];
  assign tag_err_rb1 = tag_err_rb[1];

  // WORD ASSEMBLY
  // Lanes 0 to 2 wait in registers. The pilot that completes a word goes straight to the store,
  // which saves a cycle on the first window of a symbol.
  logic [2:0][23:0] held;
  logic [3:0][23:0] formed;
  logic             word_done;

  always_ff @(posedge clk) begin
    if (sym_start) begin
      held[0] <= first_rb[0] ? 24'd0 : pilot;
      held[1] <= 24'd0;
      held[2] <= first_rb[0] ? pilot : 24'd0;
    end else if (open) begin
      for (int m = 0; m < 3; m++) begin
        if (lane == 2'(m)) begin
          held[m] <= pilot;
        end
      end
    end
  end

  // lanes above the last pilot stay zero
  assign formed[0] = lane == 2'd0 ? pilot : held[0];
  assign formed[1] = lane == 2'd1 ? pilot : lane[1] ? held[1] : 24'd0;
  assign formed[2] = lane == 2'd2 ? pilot : lane == 2'd3 ? held[2] : 24'd0;
  assign formed[3] = lane == 2'd3 ? pilot : 24'd0;
  assign word_done = open && (lane == 2'd3 || at_last);

  // WRITE BUFFER
  logic [1:0][95:0] buf_data;
  logic [1:0][8:0]  buf_addr;
  logic [1:0]       buf_last;
  logic             buf_head;
  logic [1:0]       buf_count;
  logic             buf_tail;
  logic             use_buf;
  logic             push;
  logic             pop;
  logic [95:0]      wr_word;
  logic             wr_last;

  assign use_buf  = buf_count != 2'd0;
  assign buf_tail = buf_head ^ buf_count[0];
  assign pop      = use_buf && wr_gnt;
  assign push     = word_done && (use_buf || !wr_gnt);

  assign wr_req   = use_buf || word_done;
  assign wr_store = !store_next;
  assign wr_sel   = wr_store;
  assign wr_addr  = use_buf ? buf_addr[buf_head] : word;
  assign wr_word  = use_buf ? buf_data[buf_head] : formed;
  assign wr_last  = use_buf ? buf_last[buf_head] : at_last;

  for (genvar m = 0; m < 4; m++) begin : g_lane
    assign wr_data[32*m +: 32] = {4'd0, wr_word[24*m+12 +: 12], 4'd0, wr_word[24*m +: 12]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_head  <= 1'b0;
      buf_count <= 2'd0;
    end else begin
      buf_head  <= buf_head ^ pop;
      buf_count <= buf_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buf_data[buf_tail] <= formed;
      buf_addr[buf_tail] <= word;
      buf_last[buf_tail] <= at_last;
    end
  end

  assign rx_busy = open || use_buf;

  // written words of the receiving symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done_g <= ALL_DONE;
    end else if (sym_start) begin
      wr_done_g <= 11'd0;
    end else if (wr_req && wr_gnt) begin
      wr_done_g <= wr_last ? ALL_DONE : {wr_addr + 9'd1, 2'b00};
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      buffer_overflow: assert (!(push && buf_count == 2'd2 && !pop))
        else $error("pil_ingest: write buffer overflow");
      start_while_writing: assert (!(sym_start && use_buf))
        else $error("pil_ingest: symbol starts before the last one is written");
      credit_overflow: assert (!(credit_sent && !sym_start && credits == 2'd3))
        else $error("pil_ingest: credit count overflow");
    end
  end
`endif

endmodule
