// ============================================================================
// latency_check.sv : marked sample position in the workload run
// ============================================================================

module latency_check;

  int expected = 4;
  int lowest_offset;
  int lowest_value;
  int next_value;
  int value;

  initial void'($value$plusargs("latency_expected=%d", expected));

  // The workload run forces a count step of 5 on phase 0 in its mark cycle,
  // which the table maps far below every sample of the sine around it.
  final begin
    if (embarras_lin_tb.mark_cycle < 0) begin
      $display("latency_check: no mark cycle in this run");
      $display("LATENCY FAIL");
    end else begin
      lowest_offset = 0;
      lowest_value  = 1 << 20;
      next_value    = 1 << 20;
      for (int offset = 1; offset <= 8; offset++) begin
        value = int'($signed(embarras_lin_tb.data_seen[embarras_lin_tb.mark_cycle + offset][15:0]));
        $display("latency_check: mark + %0d  phase 0 sample %0d", offset, value);
        if (value < lowest_value) begin
          next_value    = lowest_value;
          lowest_value  = value;
          lowest_offset = offset;
        end else if (value < next_value) begin
          next_value = value;
        end
      end
      $display("latency_check: marked sample %0d at mark + %0d, next lowest %0d", lowest_value, lowest_offset,
               next_value);
      if (lowest_offset == expected && next_value - lowest_value >= 5000)
        $display("LATENCY PASS %0d cycles", lowest_offset);
      else
        $display("LATENCY FAIL marked sample at %0d cycles, expected %0d", lowest_offset, expected);
    end
  end

endmodule

bind embarras_lin_tb latency_check u_latency_check ();
