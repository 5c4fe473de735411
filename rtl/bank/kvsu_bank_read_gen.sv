module kvsu_bank_read_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic        rdesc_valid,
  input  logic [67:0] rdesc_data,
  output logic        issue_valid,
  output logic [9:0]  issue_address,
  output logic [3:0]  issue_mask,
  output logic        busy
);

  logic        descriptor_valid;
  logic [67:0] descriptor;
  logic        free;
  logic        load;

  // descriptor register, edge S+3
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= rdesc_valid;
    end
  end

  always_ff @(posedge clk) begin
    descriptor <= rdesc_data;
  end

  // a stream is taken only if the previous one issues its last beat by S+3
  assign load = descriptor_valid & free;
  assign busy = descriptor_valid & ~free;

  kvsu_bank_walk u_walk (
    .clk     (clk),
    .reset   (reset),
    .load    (load),
    .base    (descriptor[9:0]),
    .stride0 (descriptor[19:10]),
    .count0  (descriptor[27:20]),
    .stride1 (descriptor[37:28]),
    .count1  (descriptor[45:38]),
    .stride2 (descriptor[55:46]),
    .count2  (descriptor[63:56]),
    .advance (1'b1),
    .active  (issue_valid),
    .free    (free),
    .address (issue_address)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      issue_mask <= descriptor[67:64];
    end
  end

endmodule
