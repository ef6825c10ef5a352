// Bench stand-in without a verdict
module hogfish_tb;

  initial begin
    if ($test$plusargs("hang")) begin
      forever begin
        #10ns;
      end
    end
    $display("hogfish_tb: no test run");
    $finish;
  end

endmodule
