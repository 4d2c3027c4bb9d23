// Tag free lists: four FIFOs of {generation, tag}, one for each sub-command table bank.
// The lists live in two register files (lists 0 and 1 in the first, 2 and 3 in the second),
// four entries to a word. The front of each list is kept in a four-entry flop ring that is
// refilled one entry a cycle, so allocation never waits on a register file read.
module tag_pool (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        free_valid,
  input  logic [9:0]  free_tag,
  input  logic [5:0]  free_gen,

  output logic [3:0]  head_valid,
  output logic [63:0] head_entries,
  input  logic        pop_valid,
  input  logic [1:0]  pop_list,

  output logic        init_done,
  output logic        busy
);

  // list state
  logic [15:0] queue [4][4];
  logic [2:0]  queue_read [4];
  logic [2:0]  queue_write [4];
  logic [2:0]  occupancy [4];
  logic [8:0]  stored_head [4];
  logic [8:0]  stored_tail [4];

  // register file ports
  logic        read_enable [2];
  logic [6:0]  read_address [2];
  logic [63:0] read_data [2];
  logic        write_enable [2];
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];

  // reads in flight, one per macro
  logic       arriving_valid [2];
  logic       arriving_odd [2];
  logic [1:0] arriving_lane [2];

  logic [6:0] init_word;
  logic       refill_active;

  logic [3:0] arriving;
  logic [3:0] pushed;
  logic [3:0] popped;
  logic [3:0] wanted;
  logic       serve_odd [2];
  logic       served_even_last [2];

  // per-list requests
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [3:0] filled;
      occupancy[l] = queue_write[l] - queue_read[l];
      arriving[l] = arriving_valid[l / 2] & (arriving_odd[l / 2] == l[0]);
      pushed[l] = free_valid & (free_tag[9:8] == 2'(l));
      popped[l] = pop_valid & (pop_list == 2'(l));
      filled = {1'b0, occupancy[l]} + {3'd0, arriving[l]};
      // A push into the word that holds the list head would make the read undefined,
      // so the refill skips that cycle.
      wanted[l] = init_done & (stored_head[l] != stored_tail[l]) & (filled < 4'd4)
                & ~(pushed[l] & (stored_tail[l][7:2] == stored_head[l][7:2]));
    end
  end

  // refill reads
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      serve_odd[k] = wanted[2 * k + 1] & (~wanted[2 * k] | served_even_last[k]);
      read_enable[k] = wanted[2 * k] | wanted[2 * k + 1];
      read_address[k] = {serve_odd[k], serve_odd[k] ? stored_head[2 * k + 1][7:2] : stored_head[2 * k][7:2]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        arriving_valid[k] <= 1'b0;
        served_even_last[k] <= 1'b0;
      end else begin
        arriving_valid[k] <= read_enable[k];
        if (read_enable[k]) begin
          served_even_last[k] <= ~serve_odd[k];
        end
      end
      if (read_enable[k]) begin
        arriving_odd[k] <= serve_odd[k];
        arriving_lane[k] <= serve_odd[k] ? stored_head[2 * k + 1][1:0] : stored_head[2 * k][1:0];
      end
    end
  end

  // pushes, and the load after reset
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic       odd;
      logic [1:0] lane;
      odd = free_tag[8];
      lane = odd ? stored_tail[2 * k + 1][1:0] : stored_tail[2 * k][1:0];
      if (~init_done) begin
        write_enable[k] = 1'b1;
        write_address[k] = init_word;
        for (int e = 0; e < 4; e++) begin
          write_data[k][16 * e +: 16] = {6'd0, 1'(k), init_word, 2'(e)};
        end
        write_mask[k] = '1;
      end else begin
        write_enable[k] = free_valid & (free_tag[9] == 1'(k));
        write_address[k] = {odd, odd ? stored_tail[2 * k + 1][7:2] : stored_tail[2 * k][7:2]};
        write_data[k] = {4{free_gen, free_tag}};
        write_mask[k] = 64'hffff << (16 * lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_word <= '0;
      init_done <= 1'b0;
    end else if (~init_done) begin
      init_word <= init_word + 7'd1;
      init_done <= init_word == 7'd127;
    end
  end

  // pointers, filled completely by the load
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst) begin
        stored_head[l] <= 9'd0;
        stored_tail[l] <= 9'd256;
      end else begin
        if (read_enable[l / 2] & (serve_odd[l / 2] == l[0])) begin
          stored_head[l] <= stored_head[l] + 9'd1;
        end
        if (pushed[l] & init_done) begin
          stored_tail[l] <= stored_tail[l] + 9'd1;
        end
      end
    end
  end

  // head rings
  // A pop only moves a read pointer, so the late allocation decision drives a few flops
  // instead of the whole ring.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst) begin
        queue_read[l] <= '0;
        queue_write[l] <= '0;
      end else begin
        if (popped[l]) begin
          queue_read[l] <= queue_read[l] + 3'd1;
        end
        if (arriving[l]) begin
          queue_write[l] <= queue_write[l] + 3'd1;
        end
      end
      if (arriving[l]) begin
        queue[l][queue_write[l][1:0]] <= read_data[l / 2][16 * arriving_lane[l / 2] +: 16];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_valid[l] = queue_read[l] != queue_write[l];
      head_entries[16 * l +: 16] = queue[l][queue_read[l][1:0]];
    end
  end

  // register files
  for (genvar k = 0; k < 2; k++) begin : g_list_ram
    regfile_128x64 u_ram (
      .clk      (clk),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .rd_en    (read_enable[k]),
      .rd_addr  (read_address[k]),
      .rd_data  (read_data[k]),
      .wr_en    (write_enable[k]),
      .wr_addr  (write_address[k]),
      .wr_data  (write_data[k]),
      .wr_mask  (write_mask[k])
    );
  end

  // A refill can only start after a pop, a push, an arrival or another refill, so one
  // flop tracks whether the next cycle may need the clock. This keeps busy off the compares.
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_active <= 1'b1;
    end else begin
      refill_active <= ~init_done | (|wanted) | (|popped) | (|pushed) | (|arriving);
    end
  end

  assign busy = ~init_done | refill_active | arriving_valid[0] | arriving_valid[1];

endmodule
