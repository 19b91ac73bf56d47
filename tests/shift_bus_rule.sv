// the shift mode leaves the paths from the APB inputs to its outputs untimed,
// which holds only while the bus stays idle during a shift
module shift_bus_rule (
  input logic pclk,
  input logic scan_en,
  input logic apb_psel
);
  int shifted = 0;
  int busy = 0;

  always @(posedge pclk) begin
    if (scan_en === 1'b1) begin
      shifted++;
      if (apb_psel !== 1'b0) begin
        busy++;
        $display("FAIL shift bus rule: apb_psel is %b at %0t while scan_en is high", apb_psel, $time);
        $error("APB transfer while scan_en is high");
      end
    end
  end

  final begin
    if (shifted == 0) begin
      $display("FAIL shift bus rule: no shift cycle seen at %m");
    end else if (busy == 0) begin
      $display("shift bus rule: bus idle in all %0d shift cycles", shifted);
    end
  end
endmodule

bind qm_slice shift_bus_rule shift_bus (.pclk(pclk), .scan_en(scan_en), .apb_psel(apb_psel));
