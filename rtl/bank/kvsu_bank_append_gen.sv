module kvsu_bank_append_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic        adesc_valid,
  input  logic [63:0] adesc_data,
  input  logic        beat_valid,
  output logic        take,
  output logic [9:0]  address,
  output logic        busy
);

  logic        descriptor_valid;
  logic [63:0] descriptor;
  logic        active;
  logic        free;
  logic        load;

  // descriptor register, edge S+3
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= adesc_valid;
    end
  end

  always_ff @(posedge clk) begin
    descriptor <= adesc_data;
  end

  // the walk is loaded at S+4, so its first beat is the one in the input register at S+4, and a stream
  // is taken only if the previous one has its last beat in the input register by S+3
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
    .advance (beat_valid),
    .active  (active),
    .free    (free),
    .address (address)
  );

  assign take = beat_valid & active;

endmodule
