// ============================================================================
// ahb_lite_monitor.sv
// AHB-Lite slave protocol monitor for the register port
// ============================================================================

module ahb_lite_monitor (
  input  logic        sample,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output int          errors,
  output int          completed,
  output int          refused
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_ERROR
  } monitor_state_t;

  monitor_state_t state = STATE_IDLE;
  logic           phase_write = 1'b0;
  logic           phase_refuse = 1'b0;
  logic [11:0]    phase_address = '0;

  initial begin
    errors = 0;
    completed = 0;
    refused = 0;
  end

  task automatic report(input string text);
    errors++;
    $display("BENCH ERROR %t ahb: %s (address 0x%03h)", $realtime, text, phase_address);
  endtask

  // Every property is a deterministic automaton built as in Digitale
  // Hardware/Software-Systeme, section 5.2 (monitor construction for PSL
  // assertions). The present-state part is checked at once, and the
  // next-state obligation is carried in the monitor state.
  always @(posedge sample) begin
    monitor_state_t next_state;
    next_state = STATE_IDLE;

    // always (!hresetn -> hreadyout && !hresp)
    if (hresetn !== 1'b1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        report("hreadyout low or hresp high during reset");
      end
    end else begin
      if ($isunknown({hreadyout, hresp})) begin
        report("unknown hreadyout or hresp");
      end

      // always (data phase && !hreadyout -> hresp), then next (hreadyout && hresp)
      case (state)
        STATE_IDLE: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            report("response without a transfer");
          end
        end
        STATE_DATA: begin
          if (hreadyout === 1'b1 && hresp === 1'b0) begin
            completed++;
            if (phase_refuse) begin
              report("size or alignment fault answered OKAY");
            end
            if (!phase_write && $isunknown(hrdata)) begin
              report("unknown read data");
            end
          end else if (hreadyout === 1'b0 && hresp === 1'b1) begin
            next_state = STATE_ERROR;
          end else if (hreadyout === 1'b0) begin
            report("wait state inserted");
          end else begin
            report("ERROR response without its first cycle");
          end
        end
        default: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
            report("ERROR response not completed in its second cycle");
          end
          completed++;
          refused++;
        end
      endcase

      // always (accepted && (hsize != 2 || haddr[1:0] != 0) -> next hresp)
      if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
        if (next_state == STATE_ERROR) begin
          report("transfer accepted during an ERROR response");
        end
        next_state = STATE_DATA;
        phase_write = hwrite;
        phase_address = haddr;
        phase_refuse = (hsize != 3'd2) || (haddr[1:0] != 2'b00);
      end
    end

    state <= next_state;
  end

endmodule
