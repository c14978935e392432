// Bank grant window
module twu_grant (
  input  logic             clk,
  input  logic             rst,

  input  logic             look_valid,
  input  logic [3:0][4:0]  look_set,
  input  logic [3:0][15:0] look_tag,
  input  logic [3:0][1:0]  look_bank,
  input  logic [3:0][2:0]  look_word,
  input  logic [3:0]       look_half,
  input  logic [7:0]       look_fu,
  input  logic [7:0]       look_fv,
  input  logic             look_first,
  input  logic             look_line_last,
  input  logic             look_pass_last,
  input  logic [3:0]       look_hit,
  input  logic [3:0]       look_pend,
  input  logic [3:0]       look_way,
  output logic             look_ready,

  input  logic             upd_valid,
  input  logic [4:0]       upd_set,
  input  logic             upd_way,
  input  logic [15:0]      upd_tag,
  input  logic             upd_hit,
  input  logic             upd_pend,

  input  logic [7:0]       fill_block,
  output logic [7:0]       bank_wanted,

  input  logic             col_free,
  input  logic [3:0]       alloc_entry,
  output logic             alloc,
  output logic [7:0]       alloc_fu,
  output logic [7:0]       alloc_fv,
  output logic             alloc_first,
  output logic             alloc_line_last,
  output logic             alloc_pass_last,

  output logic             miss_valid,
  output logic [4:0]       miss_set,
  output logic [15:0]      miss_tag,
  output logic [3:0]       protect_valid,
  output logic [3:0][4:0]  protect_set,
  output logic [3:0]       protect_way,

  output logic [7:0]       rd_en,
  output logic [7:0][7:0]  rd_word,
  output logic [7:0][3:0]  rd_entry,
  output logic [7:0][3:0]  rd_mask,
  output logic [7:0]       rd_half_even,
  output logic [7:0]       rd_half_odd
);

  // Tap pairs that can share one access
  localparam logic [7:0] PAIR_EVEN = 8'b10_10_00_00;
  localparam logic [7:0] PAIR_ODD  = 8'b11_01_11_01;

  // Window of two pixels
  logic [1:0]             pixel_valid;
  logic                   oldest;
  logic [1:0]             younger;
  logic [1:0][3:0]        entry;
  logic [1:0][3:0][4:0]   set;
  logic [1:0][3:0][15:0]  tag;
  logic [1:0][3:0][1:0]   bank;
  logic [1:0][3:0][2:0]   word;
  logic [1:0][3:0]        half;
  logic [1:0][3:0]        hit;
  logic [1:0][3:0]        pend;
  logic [1:0][3:0]        way;
  logic [1:0][3:0]        granted;
  logic [1:0][3:0][7:0]   bank_select;
  logic [1:0][3:0]        same_location;

  // Apply the update broadcast to one lookup result
  function automatic logic [2:0] refresh(input logic old_hit, input logic old_pend, input logic old_way,
                                         input logic [4:0] tap_set, input logic [15:0] tap_tag);
    logic new_hit;
    logic new_pend;
    logic new_way;
    new_hit = old_hit;
    new_pend = old_pend;
    new_way = old_way;
    if (upd_valid && upd_set == tap_set) begin
      if (upd_tag == tap_tag) begin
        new_hit = upd_hit;
        new_pend = upd_pend;
        new_way = upd_way;
      end
      else if ((old_hit || old_pend) && old_way == upd_way) begin
        new_hit = 1'b0;
        new_pend = 1'b0;
      end
    end
    return {new_hit, new_pend, new_way};
  endfunction

  // Collect the taps still to be granted
  logic [1:0][3:0] pending;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        pending[p][k] = pixel_valid[p] & hit[p][k] & ~granted[p][k];
      end
    end
  end

  // Report the banks that hits still need, from the registers alone
  always_comb begin
    bank_wanted = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (pending[p][k]) begin
          bank_wanted = bank_wanted | bank_select[p][k];
        end
      end
    end
  end

  // Arbitrate each bank, oldest pixel first, then lowest tap
  logic [7:0][1:0][3:0] bank_request;
  logic [7:0][1:0]      bank_busy;
  logic [7:0][1:0][3:0] bank_win;
  logic [1:0][3:0]      win;

  always_comb begin
    win = '0;
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          bank_request[b][p][k] = pending[p][k] & bank_select[p][k][b] & ~fill_block[b];
        end
        bank_busy[b][p] = |bank_request[b][p];
      end
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          bank_win[b][p][k] = bank_request[b][p][k];
          for (int m = 0; m < k; m++) begin
            bank_win[b][p][k] = bank_win[b][p][k] & ~bank_request[b][p][m];
          end
          if (younger[p]) begin
            bank_win[b][p][k] = bank_win[b][p][k] & ~bank_busy[b][1-p];
          end
          win[p][k] = win[p][k] | bank_win[b][p][k];
        end
      end
    end
  end

  // Merge a second tap of the winning pixel on the same word
  logic [1:0][3:0] pair_ready;
  logic [1:0][3:0] joined;
  logic [1:0][3:0] grant;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 4; q++) begin
        pair_ready[p][q] = same_location[p][q] & (way[p][PAIR_EVEN[2*q +: 2]] == way[p][PAIR_ODD[2*q +: 2]]);
      end
      joined[p][0] = 1'b0;
      joined[p][1] = pending[p][1] & win[p][0] & pair_ready[p][0];
      joined[p][2] = pending[p][2] & win[p][1] & pair_ready[p][2];
      joined[p][3] = pending[p][3] & ((win[p][0] & pair_ready[p][1]) | (win[p][2] & pair_ready[p][3]));
      grant[p] = win[p] | joined[p];
    end
  end

  // Drive the bank read requests
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rd_en[b] = |bank_busy[b];
      rd_word[b] = '0;
      rd_entry[b] = '0;
      rd_mask[b] = '0;
      rd_half_even[b] = 1'b0;
      rd_half_odd[b] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (|bank_win[b][p]) begin
          rd_entry[b] = rd_entry[b] | entry[p];
        end
        for (int k = 0; k < 4; k++) begin
          if (bank_win[b][p][k]) begin
            rd_word[b] = rd_word[b] | {set[p][k], word[p][k]};
          end
          if (bank_win[b][p][k] || (joined[p][k] && bank_select[p][k][b])) begin
            rd_mask[b][k] = 1'b1;
            if (k[0]) begin
              rd_half_odd[b] = rd_half_odd[b] | half[p][k];
            end
            else begin
              rd_half_even[b] = rd_half_even[b] | half[p][k];
            end
          end
        end
      end
    end
  end

  // Present the oldest miss and protect the hits of the oldest pixel. Both are
  // functions of the window's registers alone, so they are registered from the
  // window's next state, to keep the age select off the directory's victim
  // choice and request candidate. The functions serve the registers and the
  // checks that compare them with the window at the end of this module.
  function automatic logic [21:0] oldest_miss(input logic [1:0] v, input logic [1:0][3:0] h,
                                              input logic [1:0][3:0] pd, input logic [1:0][3:0] g,
                                              input logic [1:0][3:0][4:0] st, input logic [1:0][3:0][15:0] tg,
                                              input logic old);
    logic [1:0]       missing;
    logic [1:0][4:0]  m_set;
    logic [1:0][15:0] m_tag;
    logic             slot;
    for (int p = 0; p < 2; p++) begin
      missing[p] = 1'b0;
      m_set[p] = '0;
      m_tag[p] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (v[p] && !h[p][k] && !pd[p][k] && !g[p][k]) begin
          missing[p] = 1'b1;
          m_set[p] = st[p][k];
          m_tag[p] = tg[p][k];
        end
      end
    end
    slot = missing[old] ? old : ~old;
    return {|missing, m_set[slot], m_tag[slot]};
  endfunction

  function automatic logic [27:0] oldest_protect(input logic [1:0] v, input logic [1:0][3:0] h,
                                                 input logic [1:0][3:0] g, input logic [1:0][3:0][4:0] st,
                                                 input logic [1:0][3:0] w, input logic old);
    logic [3:0]      p_valid;
    logic [3:0][4:0] p_set;
    logic [3:0]      p_way;
    for (int k = 0; k < 4; k++) begin
      p_valid[k] = v[old] & h[old][k] & ~g[old][k];
      p_set[k] = st[old][k];
      p_way[k] = w[old][k];
    end
    return {p_valid, p_set, p_way};
  endfunction

  // Admit a pixel into a free slot
  logic       target;
  logic [1:0] leave;
  logic [1:0] stay;
  logic [1:0] next_valid;

  assign alloc = look_valid & look_ready;
  assign target = pixel_valid[0];
  assign alloc_fu = look_fu;
  assign alloc_fv = look_fv;
  assign alloc_first = look_first;
  assign alloc_line_last = look_line_last;
  assign alloc_pass_last = look_pass_last;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      leave[p] = pixel_valid[p] & (&(granted[p] | grant[p]));
      stay[p] = pixel_valid[p] & ~leave[p];
      next_valid[p] = stay[p] | (alloc & (target == p[0]));
    end
  end

  // Keep the age of the two slots
  logic next_oldest;

  always_comb begin
    if (stay[0] && !stay[1]) begin
      next_oldest = 1'b0;
    end
    else if (stay[1] && !stay[0]) begin
      next_oldest = 1'b1;
    end
    else if (!stay[0] && !stay[1] && alloc) begin
      next_oldest = target;
    end
    else begin
      next_oldest = oldest;
    end
  end

  // The arbitration reads its own copy of the age to keep the fanout of oldest off the loop.
  logic [1:0] valid_next;
  logic       oldest_next;

  assign valid_next = rst ? 2'b00 : next_valid;
  assign oldest_next = rst ? 1'b0 : next_oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= '0;
      oldest <= 1'b0;
      younger <= '0;
      look_ready <= 1'b0;
    end
    else begin
      pixel_valid <= next_valid;
      oldest <= next_oldest;
      younger[0] <= &next_valid & next_oldest;
      younger[1] <= &next_valid & ~next_oldest;
      look_ready <= ~(&next_valid) & col_free;
    end
  end

  // Refresh lookups with the broadcast
  logic [3:0]      look_hit_now;
  logic [3:0]      look_pend_now;
  logic [3:0]      look_way_now;
  logic [1:0][3:0] hit_now;
  logic [1:0][3:0] pend_now;
  logic [1:0][3:0] way_now;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {look_hit_now[k], look_pend_now[k], look_way_now[k]} =
        refresh(look_hit[k], look_pend[k], look_way[k], look_set[k], look_tag[k]);
      for (int p = 0; p < 2; p++) begin
        {hit_now[p][k], pend_now[p][k], way_now[p][k]} = refresh(hit[p][k], pend[p][k], way[p][k], set[p][k], tag[p][k]);
      end
    end
  end

  // Load or update the tap state of each slot
  logic [1:0][3:0][4:0]  set_next;
  logic [1:0][3:0][15:0] tag_next;
  logic [1:0][3:0]       granted_next;
  logic [1:0][3:0]       hit_next;
  logic [1:0][3:0]       pend_next;
  logic [1:0][3:0]       way_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (alloc && target == p[0]) begin
          set_next[p][k] = look_set[k];
          tag_next[p][k] = look_tag[k];
          granted_next[p][k] = 1'b0;
          hit_next[p][k] = look_hit_now[k];
          pend_next[p][k] = look_pend_now[k];
          way_next[p][k] = look_way_now[k];
        end
        else begin
          set_next[p][k] = set[p][k];
          tag_next[p][k] = tag[p][k];
          granted_next[p][k] = granted[p][k] | grant[p][k];
          hit_next[p][k] = hit_now[p][k];
          pend_next[p][k] = pend_now[p][k];
          way_next[p][k] = way_now[p][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    set <= set_next;
    tag <= tag_next;
    granted <= granted_next;
    hit <= hit_next;
    pend <= pend_next;
    way <= way_next;
    {miss_valid, miss_set, miss_tag} <= oldest_miss(valid_next, hit_next, pend_next, granted_next,
                                                    set_next, tag_next, oldest_next);
    {protect_valid, protect_set, protect_way} <= oldest_protect(valid_next, hit_next, granted_next,
                                                                set_next, way_next, oldest_next);
    for (int p = 0; p < 2; p++) begin
      if (alloc && target == p[0]) begin
        entry[p] <= alloc_entry;
        for (int k = 0; k < 4; k++) begin
          bank[p][k] <= look_bank[k];
          word[p][k] <= look_word[k];
          half[p][k] <= look_half[k];
          bank_select[p][k] <= 8'(1) << {look_way_now[k], look_bank[k]};
        end
        for (int q = 0; q < 4; q++) begin
          same_location[p][q] <= look_set[PAIR_EVEN[2*q +: 2]] == look_set[PAIR_ODD[2*q +: 2]]
                              && look_bank[PAIR_EVEN[2*q +: 2]] == look_bank[PAIR_ODD[2*q +: 2]]
                              && look_word[PAIR_EVEN[2*q +: 2]] == look_word[PAIR_ODD[2*q +: 2]];
        end
      end
      else begin
        for (int k = 0; k < 4; k++) begin
          bank_select[p][k] <= 8'(1) << {way_now[p][k], bank[p][k]};
        end
      end
    end
  end

  // Check the grant rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        assert (!(rd_en[b] && fill_block[b]))
          else $error("bank %0d granted while a fill beat owns it", b);
        assert (!(rd_en[b] && !bank_wanted[b]))
          else $error("bank %0d granted outside the wanted banks", b);
        assert (!(rd_mask[b][0] && rd_mask[b][2]) && !(rd_mask[b][1] && rd_mask[b][3]))
          else $error("bank %0d writes two slots of one parity", b);
        assert (rd_en[b] == (rd_mask[b] != 4'b0))
          else $error("bank %0d read without a slot", b);
      end
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          assert (!(pixel_valid[p] && hit[p][k] && pend[p][k]))
            else $error("tap %0d of slot %0d both hits and waits for a fill", k, p);
        end
      end
      assert (!(alloc && pixel_valid == 2'b11))
        else $error("pixel admitted into a full window");
    end
  end

  // Check that the registered miss and protection equal the window's
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({miss_valid, miss_set, miss_tag} === oldest_miss(pixel_valid, hit, pend, granted, set, tag, oldest))
        else $error("registered miss differs from the window's oldest miss");
      assert ({protect_valid, protect_set, protect_way} === oldest_protect(pixel_valid, hit, granted, set, way, oldest))
        else $error("registered protection differs from the window's oldest pixel");
    end
  end

  // Check that the oldest pixel keeps its hits
  logic oldest_hits_victim;

  always_comb begin
    oldest_hits_victim = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (pending[oldest][k] && set[oldest][k] == upd_set && way[oldest][k] == upd_way) begin
        oldest_hits_victim = 1'b1;
      end
    end
  end

  logic oldest_stayed;

  always_ff @(posedge clk) begin
    oldest_stayed <= !rst && stay[oldest];
    if (!rst && upd_valid && !upd_hit && upd_pend && oldest_stayed) begin
      assert (!oldest_hits_victim)
        else $error("victim set %0d way %0d still read by the oldest pixel", upd_set, upd_way);
    end
  end

endmodule
