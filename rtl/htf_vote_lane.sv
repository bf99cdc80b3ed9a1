// One vote lane. Hits written into the lane's hit buffer are fetched in the order they were
// kept, across both halves, into a prefetch register. A hit starts when the lane is free and
// its last slot still falls before its window's deadline, otherwise it is dropped; a started
// hit issues one slot per cycle (16 axial, 32 stereo) with no gap. Hits of a half that are
// still unfetched at its purge are dropped together. The rescore port has priority on the
// buffer's read port.
module htf_vote_lane (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             write_valid,
  input  logic             write_half,
  input  logic [3:0]       write_superlayer,
  input  logic [7:0]       write_phi,

  input  logic [1:0]       axial_start_ok,
  input  logic [1:0]       stereo_start_ok,
  input  logic [1:0]       purge,
  input  logic [1:0]       release_half,

  input  logic             rescore_read,
  input  logic [4:0]       rescore_address,

  output logic             buffer_read_enable,
  output logic [4:0]       buffer_read_address,
  input  logic [11:0]      buffer_read_hit,
  output logic             buffer_write_enable,
  output logic [4:0]       buffer_write_address,
  output logic [11:0]      buffer_write_hit,

  output logic             slot_valid,
  output logic [3:0]       slot_superlayer,
  output logic [1:0]       slot_row,
  output logic             slot_branch,
  output logic [7:0]       slot_phi,
  output logic             slot_bank,

  output logic [1:0][15:0] voted,
  output logic             voted_increment,
  output logic [4:0]       deadline_increment
);

  logic [1:0][4:0] written_count;
  logic [1:0][4:0] fetched_count;
  logic [1:0][4:0] unfetched_count;

  logic [31:0]     order;
  logic [31:0]     order_held;
  logic [31:0]     order_shifted;
  logic [5:0]      order_count;
  logic            order_pending;
  logic [5:0]      count_purged;
  logic [5:0]      count_fetched;
  logic [5:0]      count_kept;
  logic            order_head;

  logic            fetch_pending;
  logic            fetch_half;
  logic [3:0]      fetch_entry;
  logic            fetch_issue;

  logic            prefetch_valid;
  logic [3:0]      prefetch_superlayer;
  logic [7:0]      prefetch_phi;
  logic            prefetch_half;
  logic [3:0]      prefetch_entry;
  logic            prefetch_fits;

  logic            current_valid;
  logic [3:0]      current_superlayer;
  logic [7:0]      current_phi;
  logic            current_half;
  logic [4:0]      current_slot;
  logic            current_last;

  logic            start;
  logic            drop;
  logic            purging;
  logic            purge_half;
  logic [4:0]      purge_count;

  // buffer write from the intake queue
  assign buffer_write_enable = write_valid;
  assign buffer_write_address = {write_half, written_count[write_half][3:0]};
  assign buffer_write_hit = {write_superlayer, write_phi};

  // start or drop the prefetched hit
  assign prefetch_fits = prefetch_superlayer[0] ? stereo_start_ok[prefetch_half] : axial_start_ok[prefetch_half];
  assign start = prefetch_valid && prefetch_fits && (!current_valid || current_last);
  assign drop = prefetch_valid && !prefetch_fits;

  // fetch in kept order
  assign purging = purge[0] || purge[1];
  assign purge_half = purge[1];
  assign purge_count = unfetched_count[purge_half];
  assign order_head = order[0];
  assign fetch_issue = order_pending && !rescore_read && !fetch_pending && !purging
                       && (!prefetch_valid || start || drop);

  assign buffer_read_enable = rescore_read || fetch_issue;
  assign buffer_read_address = rescore_read ? rescore_address : {order_head, fetched_count[order_head][3:0]};

  // order of kept hits
  // The fetch is decided late in the cycle, so the count and its non-zero flag are prepared
  // for both outcomes and the fetch only selects. After a purge only the other half's
  // unfetched hits are left, so that half's own count gives the new count.
  assign count_purged = 6'(unfetched_count[!purge_half]) + 6'(write_valid);
  assign count_fetched = order_count - 6'(!write_valid);
  assign count_kept = order_count + 6'(write_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_count <= 6'd0;
      order_pending <= 1'b0;
    end else if (purging) begin
      order_count <= count_purged;
      order_pending <= write_valid || (unfetched_count[!purge_half] != 5'd0);
    end else if (fetch_issue) begin
      order_count <= count_fetched;
      order_pending <= write_valid || (order_count != 6'd1);
    end else begin
      order_count <= count_kept;
      order_pending <= write_valid || order_pending;
    end
  end

  // The write position is decoded for both outcomes of the fetch, which is decided late.
  for (genvar position = 0; position < 32; position++) begin : g_order
    assign order_held[position] = (write_valid && (5'(order_count) == 5'(position))) ? write_half : order[position];

    if (position == 31) begin : g_last
      assign order_shifted[position] = (write_valid && (5'(order_count) == 5'(position + 1))) ? write_half : 1'b0;
    end else begin : g_inner
      assign order_shifted[position] = (write_valid && (5'(order_count) == 5'(position + 1))) ? write_half : order[position + 1];
    end
  end

  // Only the other half's hits are left after a purge, so every position takes its bit.
  always_ff @(posedge clk) begin
    if (purging) begin
      order <= {32{!purge_half}};
    end else if (fetch_issue) begin
      order <= order_shifted;
    end else begin
      order <= order_held;
    end
  end

  // written, fetched and unfetched counts per half
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (!reset_n || release_half[half]) begin
        written_count[half] <= 5'd0;
        fetched_count[half] <= 5'd0;
        unfetched_count[half] <= 5'd0;
        voted[half] <= 16'd0;
      end else begin
        if (write_valid && (write_half == 1'(half))) begin
          written_count[half] <= written_count[half] + 5'd1;
        end

        if (purge[half]) begin
          fetched_count[half] <= written_count[half];
        end else if (fetch_issue && (order_head == 1'(half))) begin
          fetched_count[half] <= fetched_count[half] + 5'd1;
        end

        if (purge[half]) begin
          unfetched_count[half] <= 5'(write_valid && (write_half == 1'(half)));
        end else if (write_valid && (write_half == 1'(half))) begin
          if (!(fetch_issue && (order_head == 1'(half)))) begin
            unfetched_count[half] <= unfetched_count[half] + 5'd1;
          end
        end else if (fetch_issue && (order_head == 1'(half))) begin
          unfetched_count[half] <= unfetched_count[half] - 5'd1;
        end

        if (start && (prefetch_half == 1'(half))) begin
          voted[half][prefetch_entry] <= 1'b1;
        end
      end
    end
  end

  // fetch and prefetch registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_pending <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      fetch_pending <= fetch_issue;

      if (fetch_pending) begin
        prefetch_valid <= 1'b1;
      end else if (start || drop) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      fetch_half <= order_head;
      fetch_entry <= fetched_count[order_head][3:0];
    end

    if (fetch_pending) begin
      prefetch_superlayer <= buffer_read_hit[11:8];
      prefetch_phi <= buffer_read_hit[7:0];
      prefetch_half <= fetch_half;
      prefetch_entry <= fetch_entry;
    end
  end

  // current hit and its slots
  // The last slot is flagged a cycle ahead, to keep the slot compare out of the fetch decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      current_slot <= 5'd0;
      current_last <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b1;
      current_slot <= 5'd0;
      current_last <= 1'b0;
    end else if (current_last) begin
      current_valid <= 1'b0;
      current_last <= 1'b0;
    end else if (current_valid) begin
      current_slot <= current_slot + 5'd1;
      current_last <= current_slot == {current_superlayer[0], 4'he};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_superlayer <= prefetch_superlayer;
      current_phi <= prefetch_phi;
      current_half <= prefetch_half;
    end
  end

  assign slot_valid = current_valid;
  assign slot_superlayer = current_superlayer;
  assign slot_row = current_slot[3:2];
  assign slot_branch = current_slot[4];
  assign slot_phi = current_phi;
  assign slot_bank = current_half;

  // counter increments
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      voted_increment <= 1'b0;
      deadline_increment <= 5'd0;
    end else begin
      voted_increment <= start;
      deadline_increment <= 5'(drop) + (purging ? purge_count : 5'd0);
    end
  end

  // lane checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (order_pending == (order_count != 6'd0))
        else $error("order flag out of step with its count");

      assert (order_count == 6'(unfetched_count[0]) + 6'(unfetched_count[1]))
        else $error("order count out of step with the unfetched counts");

      assert (current_last == (current_valid && (current_slot == {current_superlayer[0], 4'hf})))
        else $error("last-slot flag out of step with the slot");

      assert (!(write_valid && written_count[write_half] == 5'd16))
        else $error("hit buffer half %0d written beyond 16 entries", write_half);

      assert (!(purging && write_valid && (write_half == purge_half)))
        else $error("hit written into half %0d at its purge", purge_half);

      for (int half = 0; half < 2; half++) begin
        assert (!(release_half[half] && prefetch_valid && (prefetch_half == 1'(half))))
          else $error("prefetched hit of half %0d at its release", half);
        assert (!(release_half[half] && current_valid && (current_half == 1'(half))))
          else $error("hit of half %0d still voting at its release", half);
        assert (!(release_half[half] && fetch_pending && (fetch_half == 1'(half))))
          else $error("fetch of half %0d in flight at its release", half);
        assert (!(release_half[half] && (written_count[half] != fetched_count[half])))
          else $error("unfetched hits of half %0d at its release", half);
        assert (unfetched_count[half] == written_count[half] - fetched_count[half])
          else $error("unfetched count of half %0d out of step", half);
      end
    end
  end

endmodule
