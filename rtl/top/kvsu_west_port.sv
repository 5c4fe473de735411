module kvsu_west_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         app_valid,
  input  logic [255:0] app_data,
  input  logic         cmd_valid,
  input  logic [15:0]  cmd_data,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         command_valid,
  output logic [3:0]   command_opcode,
  output logic [7:0]   command_operand
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      beat_valid <= app_valid;
      command_valid <= cmd_valid;
    end
  end

  // the reserved command bits [11:8] are not registered
  always_ff @(posedge clk) begin
    beat_data <= app_data;
    command_opcode <= cmd_data[15:12];
    command_operand <= cmd_data[7:0];
  end

endmodule
