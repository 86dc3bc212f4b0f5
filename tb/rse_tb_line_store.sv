`timescale 1ns/1ps

// Memory image and read-error flags of a test case
module rse_tb_line_store;

  localparam int LINES = 65536;

  logic [511:0] lines [0:LINES-1];
  logic [1:0] error_flags [0:LINES-1];
  int failures;
  string case_name;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  initial begin
    failures = 0;
    for (int i = 0; i < LINES; i++) begin
      lines[i] = '0;
      error_flags[i] = '0;
    end

    if (!$value$plusargs("case=%s", case_name)) case_name = "small";

    if (file_exists({"tests/cases/", case_name, "/mem.hex"})) begin
      $readmemh({"tests/cases/", case_name, "/mem.hex"}, lines);
    end else begin
      $display("BENCH FAIL: tests/cases/%s/mem.hex not found", case_name);
      failures++;
    end

    if (file_exists({"tests/cases/", case_name, "/err.hex"})) begin
      $readmemh({"tests/cases/", case_name, "/err.hex"}, error_flags);
    end else begin
      $display("BENCH FAIL: tests/cases/%s/err.hex not found", case_name);
      failures++;
    end
  end

endmodule
