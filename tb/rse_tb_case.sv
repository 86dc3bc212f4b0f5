`timescale 1ns/1ps

// Commands, expected records and totals of a test case
module rse_tb_case;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_RECORDS = 131072;

  logic [319:0] commands [0:MAX_COMMANDS-1];
  logic [207:0] expected [0:MAX_RECORDS-1];
  logic [31:0] info [0:3];

  int command_count;
  int record_count;
  int total_visits;
  int total_reads;
  int data_records;
  int first_record [0:MAX_COMMANDS-1];
  int record_total [0:MAX_COMMANDS-1];
  int failures;
  bit loaded;
  string case_name;

  function automatic logic [127:0] lower(int index);
    return commands[index][127:0];
  endfunction

  function automatic logic [127:0] upper(int index);
    return commands[index][255:128];
  endfunction

  function automatic logic [47:0] root(int index);
    return commands[index][303:256];
  endfunction

  function automatic logic [15:0] limit(int index);
    return commands[index][319:304];
  endfunction

  function automatic logic [191:0] record(int index, int position);
    return expected[first_record[index] + position][191:0];
  endfunction

  function automatic logic [2:0] end_reason(int index);
    return expected[first_record[index] + record_total[index] - 1][190:188];
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL: case %s: %s", case_name, message);
    failures++;
  endtask

  task automatic read_file(string name);
    string path;
    path = {"tests/cases/", case_name, "/", name};
    if (!file_exists(path)) begin
      fail({path, " not found"});
    end else if (name == "cmd.hex") begin
      $readmemh(path, commands);
    end else if (name == "exp.hex") begin
      $readmemh(path, expected);
    end else begin
      $readmemh(path, info);
    end
  endtask

  // Index the expected records by command and check their grouping
  task automatic build_index();
    int previous;
    int index;
    previous = -1;
    data_records = 0;
    for (int c = 0; c < MAX_COMMANDS; c++) begin
      first_record[c] = 0;
      record_total[c] = 0;
    end
    for (int r = 0; r < record_count; r++) begin
      index = int'(expected[r][207:192]);
      if (index < previous || index >= command_count) begin
        fail($sformatf("exp.hex line %0d names command %0d out of order", r, index));
        return;
      end
      if (index != previous) first_record[index] = r;
      if (index == previous && expected[r - 1][191]) begin
        fail($sformatf("exp.hex line %0d follows the status record of command %0d", r, index));
      end
      record_total[index]++;
      if (!expected[r][191]) data_records++;
      previous = index;
    end
    for (int c = 0; c < command_count; c++) begin
      if (record_total[c] == 0 || !expected[first_record[c] + record_total[c] - 1][191]) begin
        fail($sformatf("command %0d has no status record in exp.hex", c));
      end
    end
  endtask

  initial begin
    failures = 0;
    loaded = 0;
    for (int i = 0; i < MAX_COMMANDS; i++) commands[i] = '0;
    for (int i = 0; i < MAX_RECORDS; i++) expected[i] = '0;
    for (int i = 0; i < 4; i++) info[i] = '0;

    if (!$value$plusargs("case=%s", case_name)) case_name = "small";
    read_file("cmd.hex");
    read_file("exp.hex");
    read_file("info.hex");

    command_count = int'(info[0]);
    record_count = int'(info[1]);
    total_visits = int'(info[2]);
    total_reads = int'(info[3]);
    if (command_count == 0 || command_count > MAX_COMMANDS || record_count > MAX_RECORDS) begin
      fail($sformatf("info.hex gives %0d commands and %0d records, outside the bench's tables",
                     command_count, record_count));
      command_count = 0;
      record_count = 0;
    end
    build_index();
    loaded = 1;
  end

endmodule
