// ============================================================================
// vdec_tensor_banks.sv : eight row banks and the row metadata
// ============================================================================

module vdec_tensor_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [511:0] write_data,
  input  logic [23:0]  write_meta,
  output logic         write_fire,

  output logic         row_valid,
  output logic [511:0] row_data,
  output logic [23:0]  row_meta,
  input  logic         row_take
);

  // Row q lies in group q mod 2 at address (q / 2) mod 16, value pair j in
  // bank 4 * group + j. The writer owns group phase and the reader the other.
  // A row read stays on the banks' read data until the output takes it,
  // because a group is read again only after that and writes leave the read
  // data alone.
  localparam int ROWS = 32;
  localparam int INDEX_BITS = $clog2(ROWS) + 1;

  // ------------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------------
  // A picked row is registered beside the banks before it is written, so
  // that the drains' pick logic and the banks' hold cells lie on separate
  // paths. The stage takes a row whenever it is empty or writes its own.
  logic         stage_valid;
  logic [511:0] stage_data;
  logic [23:0]  stage_meta;
  logic         stage_write;

  assign write_fire = write_valid && (!stage_valid || stage_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (write_fire || stage_write) begin
      stage_valid <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      stage_data <= write_data;
      stage_meta <= write_meta;
    end
  end

  // ------------------------------------------------------------------------
  // Phase and pointers
  // ------------------------------------------------------------------------
  logic                  phase;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] take_index;
  logic [INDEX_BITS-1:0] write_index_next;
  logic [INDEX_BITS-1:0] read_index_next;
  logic [INDEX_BITS-1:0] take_index_next;
  logic [1:0]            read_held;
  logic                  read_fire;
  logic                  has_room;
  logic                  has_rows;

  assign stage_write = stage_valid && (phase == write_index[0]) && has_room;
  assign read_fire  = has_rows && !read_held[read_index[0]] && (phase != read_index[0]);
  assign row_valid  = read_held[take_index[0]];

  assign write_index_next = write_index + INDEX_BITS'(stage_write);
  assign read_index_next  = read_index + INDEX_BITS'(read_fire);
  assign take_index_next  = take_index + INDEX_BITS'(row_take);

  // A row's metadata entry and bank words stay in use until it is taken.
  // The room flag counts the take one cycle late, so that the ready input
  // stays off the write side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      take_index  <= '0;
      read_held   <= 2'b00;
      has_room    <= 1'b1;
      has_rows    <= 1'b0;
    end else begin
      phase       <= !phase;
      write_index <= write_index_next;
      read_index  <= read_index_next;
      take_index  <= take_index_next;
      has_room    <= (write_index_next - take_index) < INDEX_BITS'(ROWS);
      has_rows    <= write_index_next != read_index_next;
      for (int g = 0; g < 2; g++) begin
        if (read_fire && read_index[0] == g[0]) begin
          read_held[g] <= 1'b1;
        end else if (row_take && take_index[0] == g[0]) begin
          read_held[g] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Row metadata
  // ------------------------------------------------------------------------
  logic [ROWS-1:0][23:0] meta;

  always_ff @(posedge clk) begin
    if (stage_write) begin
      meta[write_index[INDEX_BITS-2:0]] <= stage_meta;
    end
  end

  assign row_meta = meta[take_index[INDEX_BITS-2:0]];

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  logic [7:0]        write_address;
  logic [7:0]        read_address;
  logic [1:0][511:0] group_data;

  assign write_address = 8'(write_index[INDEX_BITS-2:1]);
  assign read_address  = 8'(read_index[INDEX_BITS-2:1]);

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic group_write;
    logic group_read;

    assign group_write = stage_write && (write_index[0] == g);
    assign group_read  = read_fire && (read_index[0] == g);

    for (genvar j = 0; j < 4; j++) begin : g_bank
      vdec_sram_256x128 u_bank (
        .clk        (clk),
        .enable     (group_write || group_read),
        .write      (group_write),
        .address    (group_write ? write_address : read_address),
        .write_data (stage_data[j*128 +: 128]),
        .read_data  (group_data[g][j*128 +: 128])
      );
    end
  end

  assign row_data = group_data[take_index[0]];

endmodule
