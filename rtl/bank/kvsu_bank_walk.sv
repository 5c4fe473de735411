module kvsu_bank_walk (
  input  logic       clk,
  input  logic       reset,
  input  logic       load,
  input  logic [9:0] base,
  input  logic [9:0] stride0,
  input  logic [7:0] count0,
  input  logic [9:0] stride1,
  input  logic [7:0] count1,
  input  logic [9:0] stride2,
  input  logic [7:0] count2,
  input  logic       advance,
  output logic       active,
  output logic       free,
  output logic [9:0] address
);

  logic [9:0] page_address;
  logic [9:0] group_address;
  logic [9:0] beat_stride;
  logic [9:0] page_stride;
  logic [9:0] group_stride;
  logic [7:0] beats_per_page;
  logic [7:0] pages_per_group;
  logic [7:0] beats_left;
  logic [7:0] pages_left;
  logic [7:0] groups_left;
  logic       page_end;
  logic       group_end;
  logic       final_group;
  logic       single_beat;
  logic       single_page;

  logic       stream_end;
  logic       step;
  logic [9:0] next_beat;
  logic [9:0] next_page;
  logic [9:0] next_group;

  // the end flags are registered beside the counters to keep the counter compare off the load path
  assign stream_end = page_end & group_end & final_group;
  assign step = active & advance;
  assign free = ~active | (advance & stream_end);

  // address candidates
  assign next_beat = address + beat_stride;
  assign next_page = page_address + page_stride;
  assign next_group = group_address + group_stride;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (step & stream_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_stride <= stride0;
      page_stride <= stride1;
      group_stride <= stride2;
      beats_per_page <= count0;
      pages_per_group <= count1;
      single_beat <= count0 == '0;
      single_page <= count1 == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      address <= base;
      page_address <= base;
      group_address <= base;
      beats_left <= count0;
      pages_left <= count1;
      groups_left <= count2;
      page_end <= count0 == '0;
      group_end <= count1 == '0;
      final_group <= count2 == '0;
    end else if (step) begin
      if (~page_end) begin
        address <= next_beat;
        beats_left <= beats_left - 8'd1;
        page_end <= beats_left == 8'd1;
      end else if (~group_end) begin
        address <= next_page;
        page_address <= next_page;
        beats_left <= beats_per_page;
        pages_left <= pages_left - 8'd1;
        page_end <= single_beat;
        group_end <= pages_left == 8'd1;
      end else begin
        address <= next_group;
        page_address <= next_group;
        group_address <= next_group;
        beats_left <= beats_per_page;
        pages_left <= pages_per_group;
        groups_left <= groups_left - 8'd1;
        page_end <= single_beat;
        group_end <= single_page;
        final_group <= groups_left == 8'd1;
      end
    end
  end

endmodule
