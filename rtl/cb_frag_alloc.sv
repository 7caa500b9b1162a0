// ============================================================================
// cb_frag_alloc.sv
// Fragment allocation and operation list of one pixel
// ============================================================================

module cb_frag_alloc (
  input  logic [63:0] pointers,
  input  logic [15:0] coverage,
  input  logic [15:0] sample_mask,
  input  logic [7:0]  slot_mask,
  input  logic [7:0]  touched,
  input  logic [7:0]  all_covered,
  input  logic [7:0]  used,
  input  logic        unknown_covered,
  input  logic        any_nonzero,
  input  logic        full_cover,
  input  logic        opaque_ok,
  input  logic        fresh_ok,
  input  logic [8:0]  issued,

  output logic [63:0] new_pointers,
  output logic        changed,
  output logic [1:0]  need,

  output logic        op_pending,
  output logic        op_pop,
  output logic        op_fresh,
  output logic        op_last,
  output logic [2:0]  op_src,
  output logic [2:0]  op_dst,
  output logic [8:0]  op_bit
);

  logic       collapse;
  logic [7:0] free_slot;
  logic [7:0] split;
  logic [3:0] free_below [9];
  logic [3:0] split_below [9];
  logic [3:0] free_count;
  logic [3:0] split_count;
  logic [2:0] target_slot [8];
  logic [7:0] slot_ok;
  logic       unknown_op;
  logic [2:0] unknown_slot;
  logic [3:0] assigned;
  logic       overflow;
  logic [8:0] op_mask;
  logic [8:0] list_mask;
  logic [8:0] remaining;
  logic [3:0] op_index;

  assign collapse  = full_cover && opaque_ok;
  assign free_slot = slot_mask & ~used;
  assign split     = touched & ~all_covered;

  // Prefix counts of free slots and splits
  always_comb begin
    free_below[0]  = 4'd0;
    split_below[0] = 4'd0;
    for (int f = 0; f < 8; f++) begin
      free_below[f+1]  = free_below[f] + 4'(free_slot[f]);
      split_below[f+1] = split_below[f] + 4'(split[f]);
    end
  end

  assign free_count  = free_below[8];
  assign split_count = split_below[8];

  // Slot of each split
  // The n-th split in fragment order takes the n-th lowest free slot, which
  // is the lowest free slot left after the earlier splits.
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      target_slot[f] = 3'd0;
      for (int g = 0; g < 8; g++) begin
        if (free_slot[g] && (free_below[g] == split_below[f])) begin
          target_slot[f] = 3'(g);
        end
      end
      slot_ok[f] = (split_below[f] < free_count);
    end
  end

  // Slot for covered unknown samples
  always_comb begin
    unknown_slot = 3'd0;
    for (int g = 0; g < 8; g++) begin
      if (free_slot[g] && (free_below[g] == split_count)) begin
        unknown_slot = 3'(g);
      end
    end
  end

  assign unknown_op = !collapse && unknown_covered && fresh_ok && (split_count < free_count);

  // New pointers
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0] old_pointer;
      old_pointer = pointers[4*s +: 4];
      new_pointers[4*s +: 4] = old_pointer;
      if (coverage[s] && sample_mask[s]) begin
        if (collapse) begin
          new_pointers[4*s +: 4] = 4'h0;
        end else if (old_pointer == 4'hF) begin
          if (unknown_op) begin
            new_pointers[4*s +: 4] = {1'b0, unknown_slot};
          end
        end else if (!old_pointer[3] && split[old_pointer[2:0]]) begin
          if (slot_ok[old_pointer[2:0]]) begin
            new_pointers[4*s +: 4] = {1'b0, target_slot[old_pointer[2:0]]};
          end else begin
            new_pointers[4*s +: 4] = 4'hF;
          end
        end
      end
    end
  end

  assign changed = collapse ? any_nonzero : ((split != 8'h0) || unknown_op);

  // Plane count needed by the new slots
  assign overflow = !collapse && (split_count > free_count);
  assign assigned = collapse ? 4'd0 : (overflow ? free_count : split_count) + 4'(unknown_op);

  always_comb begin
    if (overflow || (free_below[4] < assigned)) begin
      need = 2'd3;
    end else if (free_below[2] < assigned) begin
      need = 2'd2;
    end else if (free_below[1] < assigned) begin
      need = 2'd1;
    end else begin
      need = 2'd0;
    end
  end

  // Operation list
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      if (collapse) begin
        op_mask[f] = (f == 0);
      end else begin
        op_mask[f] = touched[f] && (!split[f] || slot_ok[f]);
      end
    end
    op_mask[8] = unknown_op;
  end

  assign op_pop     = (op_mask == 9'h0);
  assign list_mask  = op_pop ? 9'h001 : op_mask;
  assign remaining  = list_mask & ~issued;
  assign op_pending = (remaining != 9'h0);
  assign op_bit     = remaining & (~remaining + 9'h001);
  assign op_last    = ((remaining & ~op_bit) == 9'h0);

  // Current operation
  always_comb begin
    op_index = 4'd0;
    for (int i = 8; i >= 0; i--) begin
      if (remaining[i]) begin
        op_index = 4'(i);
      end
    end
  end

  always_comb begin
    if (op_index[3]) begin
      op_src   = unknown_slot;
      op_dst   = unknown_slot;
      op_fresh = 1'b1;
    end else begin
      op_src   = op_index[2:0];
      op_dst   = (!collapse && split[op_index[2:0]]) ? target_slot[op_index[2:0]] : op_index[2:0];
      op_fresh = collapse;
    end
  end

endmodule
