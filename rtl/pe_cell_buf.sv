// ----------------------------------------------------------------------
// pe_cell_buf.sv  Receive cell buffer, eight banks in two groups
// ----------------------------------------------------------------------

module pe_cell_buf
  import pe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 write_valid,
  input  logic [CELL_BITS-1:0] write_cell,
  input  logic [1:0]           write_beat,
  input  logic [DATA_BITS-1:0] write_data,

  input  logic                 read_valid,
  input  logic [CELL_BITS-1:0] read_cell,
  input  logic [1:0]           read_beat,
  output logic                 read_stall,
  output logic [DATA_BITS-1:0] read_data
);

  // Beat b of cell c is in bank group c[0], bank b, at address c[8:1].
  // The allocator alternates cell parity, so the write moves to another
  // bank every cycle and a read that meets it waits one cycle.
  localparam int BANKS = 2 * CELL_BEATS;

  // ====================================================================
  // Write stage
  // ====================================================================

  logic                 stage_valid;
  logic [2:0]           stage_bank;
  logic [7:0]           stage_address;
  logic [DATA_BITS-1:0] stage_data;
  logic                 stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  pe_clock_gate u_stage_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bank    <= {write_cell[0], write_beat};
    stage_address <= write_cell[CELL_BITS-1:1];
    stage_data    <= write_data;
  end

  // ====================================================================
  // Banks
  // ====================================================================

  logic [2:0]           read_bank;
  logic                 read_go;
  logic [2:0]           data_bank;
  logic [DATA_BITS-1:0] bank_data [BANKS];

  assign read_bank  = {read_cell[0], read_beat};
  assign read_stall = read_valid & stage_valid & (stage_bank == read_bank);
  assign read_go    = read_valid & ~read_stall;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = stage_valid & (stage_bank == 3'(b));
    assign bank_read    = read_go & (read_bank == 3'(b));
    assign bank_address = bank_write ? stage_address : read_cell[CELL_BITS-1:1];

    pe_sram_256x128 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (stage_data),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      data_bank <= read_bank;
    end
  end

  assign read_data = bank_data[data_bank];

endmodule
