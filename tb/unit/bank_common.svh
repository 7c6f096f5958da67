// register map, checking and register access shared by the bank benches; each bench has its own transfer task

localparam logic [11:0] A_ID         = 12'h000;
localparam logic [11:0] A_WIDTH      = 12'h004;
localparam logic [11:0] A_HEIGHT     = 12'h008;
localparam logic [11:0] A_COMMIT     = 12'h010;
localparam logic [11:0] A_IRQ_STATUS = 12'h040;
localparam logic [11:0] A_IRQ_ENABLE = 12'h044;
localparam logic [11:0] A_SHORT      = 12'h050;
localparam logic [11:0] A_LONG       = 12'h054;
localparam logic [11:0] A_EARLY      = 12'h058;
localparam logic [11:0] A_ABANDONED  = 12'h05C;

string test_name = "";
int errors = 0;
int cases = 0;

function automatic void fail(input string message);
  errors++;
  if (errors <= 20)
    $display("[%0t] FAIL %s: %s", $time, test_name, message);
endfunction

task automatic finish_run();
  if (errors == 0)
    $display("PASS %s (%0d cases)", test_name, cases);
  else
    $display("FAIL %s: %0d errors in %0d cases", test_name, errors, cases);
  $finish;
endtask

initial begin
  #200ms;
  fail("watchdog");
  finish_run();
end

task automatic write_register(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  transfer(1'b1, address, data, unused);
endtask

task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
  logic [31:0] data;
  transfer(1'b0, address, 32'h0, data);
  if (data !== value)
    fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
endtask
