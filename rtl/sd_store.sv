module sd_store
  import sd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  scan_en,
  input  logic                  store_write,
  input  logic [2:0]            store_bank,
  input  logic [7:0]            store_addr,
  input  logic [63:0]           store_wdata,
  input  logic                  read,
  input  logic [7:0]            read_addr,
  input  logic [1:0]            pair_select,
  output logic [3:0][31:0]      pair_data
);

  logic [RX_CHANNELS-1:0][63:0] bank_rdata;
  logic [7:0]                   bank_addr;

  // a gather read has the port
  assign bank_addr = read ? read_addr : store_addr;

  for (genvar r = 0; r < RX_CHANNELS; r++) begin : gen_bank
    logic bank_write;
    logic bank_enable;

    assign bank_write = store_write & ~read & (store_bank == 3'(r));
    assign bank_enable = read | bank_write;

    sd_sram_1p_256x64 u_bank (
      .clk(clk),
      .enable(bank_enable),
      .write(bank_write),
      .addr(bank_addr),
      .wdata(store_wdata),
      .rdata(bank_rdata[r])
    );
  end

  for (genvar p = 0; p < RX_CHANNELS / 2; p++) begin : gen_pair
    sd_store_pair u_pair (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(read),
      .low_rdata(bank_rdata[2 * p]),
      .high_rdata(bank_rdata[2 * p + 1]),
      .pair_select(pair_select),
      .pair_data(pair_data[p])
    );
  end

endmodule
