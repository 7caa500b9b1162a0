// ============================================================================
// cb_frag_alloc.sv
// Next fragment operation of one pixel
// ============================================================================

module cb_frag_alloc (
  input  logic [63:0] pointers,
  input  logic [15:0] covered,
  input  logic [8:0]  remaining,
  input  logic [7:0]  free,
  input  logic [7:0]  split,
  input  logic        sent,
  input  logic        collapse,
  input  logic        nonzero,

  output logic        op_pending,
  output logic        op_pop,
  output logic        op_fresh,
  output logic        op_last,
  output logic [2:0]  op_src,
  output logic [2:0]  op_dst,

  output logic [8:0]  remaining_next,
  output logic [7:0]  free_next,
  output logic [63:0] new_pointers,
  output logic        changed,
  output logic [1:0]  need
);

  logic [8:0] eligible;
  logic [8:0] op_bit;
  logic [2:0] op_index;
  logic       op_split;
  logic       op_unknown;
  logic [7:0] slot_bit;
  logic [2:0] slot;
  logic [8:0] after;
  logic [7:0] dropped;

  // Splits and the unknown-sample operation need a free slot. Splits take
  // the free slots in fragment order, so once none is left every later split
  // is dropped and its covered samples become unknown.
  assign eligible   = remaining & ((free != 8'h0) ? 9'h1FF : ~{1'b1, split});
  assign op_bit     = eligible & (~eligible + 9'h001);
  assign op_unknown = op_bit[8];
  assign op_split   = ((op_bit[7:0] & split) != 8'h0);
  assign slot_bit   = free & (~free + 8'h01);

  always_comb begin
    op_index = 3'd0;
    slot     = 3'd0;
    for (int f = 0; f < 8; f++) begin
      if (op_bit[f]) begin
        op_index = 3'(f);
      end
      if (slot_bit[f]) begin
        slot = 3'(f);
      end
    end
  end

  // Step result
  assign free_next      = (op_split || op_unknown) ? (free & ~slot_bit) : free;
  assign after          = remaining & ~op_bit;
  assign remaining_next = after & ((free_next != 8'h0) ? 9'h1FF : ~{1'b1, split});
  assign dropped        = (free_next == 8'h0) ? (after[7:0] & split) : 8'h0;

  assign op_pending = (eligible != 9'h0) || !sent;
  assign op_pop     = (eligible == 9'h0);
  assign op_last    = (remaining_next == 9'h0);
  assign op_fresh   = collapse || op_unknown;
  assign op_src     = op_unknown ? slot : op_index;
  assign op_dst     = (op_split || op_unknown) ? slot : op_index;

  // Pointers after this step
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0] old_pointer;
      old_pointer = pointers[4*s +: 4];
      new_pointers[4*s +: 4] = old_pointer;
      if (covered[s]) begin
        if (collapse) begin
          new_pointers[4*s +: 4] = 4'h0;
        end else if (old_pointer == 4'hF) begin
          if (op_unknown) begin
            new_pointers[4*s +: 4] = {1'b0, slot};
          end
        end else if (!old_pointer[3]) begin
          if (op_split && op_bit[old_pointer[2:0]]) begin
            new_pointers[4*s +: 4] = {1'b0, slot};
          end else if (dropped[old_pointer[2:0]]) begin
            new_pointers[4*s +: 4] = 4'hF;
          end
        end
      end
    end
  end

  assign changed = (collapse && nonzero) || op_split || op_unknown || (dropped != 8'h0);

  // Plane count of the new slot
  always_comb begin
    if (dropped != 8'h0) begin
      need = 2'd3;
    end else if (!(op_split || op_unknown) || (slot == 3'd0)) begin
      need = 2'd0;
    end else if (slot == 3'd1) begin
      need = 2'd1;
    end else if (!slot[2]) begin
      need = 2'd2;
    end else begin
      need = 2'd3;
    end
  end

endmodule
