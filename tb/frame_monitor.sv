// ============================================================================
// frame_monitor.sv
// Event-frame handshake and record structure monitor
// ============================================================================

module frame_monitor (
  input  logic        sample,
  input  logic        core_reset,
  input  logic        frame_valid,
  input  logic        frame_first,
  input  logic [63:0] frame_data,
  input  logic        frame_ready,
  output int          errors,
  output int          accepted_count,
  output logic [63:0] accepted_data,
  output logic        accepted_first,
  output int          stalled_count,
  output int          records_abandoned
);

  logic        hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  logic        hold_first = 1'b0;
  logic        in_record = 1'b0;
  int          words_left = 0;

  initial begin
    errors = 0;
    accepted_count = 0;
    accepted_data = '0;
    accepted_first = 1'b0;
    stalled_count = 0;
    records_abandoned = 0;
  end

  task automatic report(input string text);
    errors++;
    $display("BENCH ERROR %t frame: %s (data 0x%016h)", $realtime, text, frame_data);
  endtask

  // Every property is a deterministic automaton built as in Digitale
  // Hardware/Software-Systeme, section 5.2 (monitor construction for PSL
  // assertions). The present-state part is checked at once, and the
  // next-state obligation is carried in hold_pending and in_record.
  always @(posedge sample) begin
    if (core_reset) begin

      // always (core_reset -> !frame_valid)
      if (frame_valid !== 1'b0) begin
        report("frame_valid high during core reset");
      end
      if (in_record) begin
        records_abandoned++;
      end
      hold_pending <= 1'b0;
      in_record <= 1'b0;
      words_left <= 0;
    end else begin
      if ($isunknown(frame_valid) || $isunknown(frame_ready)) begin
        report("unknown frame_valid or frame_ready");
      end

      // always (valid && !ready -> next (valid && stable(data, first)))
      if (hold_pending) begin
        if (frame_valid !== 1'b1) begin
          report("frame_valid dropped before the word moved");
        end else if (frame_data !== hold_data || frame_first !== hold_first) begin
          report("frame word changed before it moved");
        end
      end

      if (frame_valid === 1'b1) begin
        if ($isunknown(frame_data) || $isunknown(frame_first)) begin
          report("unknown frame_data or frame_first");
        end
        hold_pending <= (frame_ready !== 1'b1);
        hold_data <= frame_data;
        hold_first <= frame_first;
        if (frame_ready !== 1'b1) begin
          stalled_count++;
        end
      end else begin
        hold_pending <= 1'b0;
      end

      // always (moved && first -> header && !in_record), (moved && !first -> in_record)
      if (frame_valid === 1'b1 && frame_ready === 1'b1) begin
        if (frame_first === 1'b1) begin
          if (frame_data[63:60] != 4'hA || frame_data[55:51] != 5'd0) begin
            report("header without marker or with reserved bits set");
          end
          if (in_record) begin
            report("header inside an unfinished record");
          end
          words_left = int'(frame_data[50:41]);
          in_record <= (words_left != 0);
        end else begin
          if (!in_record) begin
            report("data word outside a record");
          end
          words_left = words_left - 1;
          in_record <= (words_left > 0);
        end
        accepted_data <= frame_data;
        accepted_first <= frame_first;
        accepted_count <= accepted_count + 1;
      end
    end
  end

endmodule
