// ----------------------------------------------------------------------
// pe_pkg.sv  Port extender sizes and field layouts
// ----------------------------------------------------------------------

package pe_pkg;

  // Sizing
  localparam int CHANNELS          = 24;
  localparam int CHANNEL_BITS      = 7;
  localparam int PORTS             = 8;
  localparam int STREAMS           = 8;
  localparam int SLICE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS   = 20;
  localparam int SCAN_CHAINS       = PORTS * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Beats
  localparam int DATA_BITS = 128;
  localparam int KEEP_BITS = 16;

  // Host transmit tuser: length, port, channel
  localparam int HOST_TX_USER_BITS = 24;
  localparam int LENGTH_BITS       = 14;

  // Host receive tuser: function, port, channel, yellow
  localparam int HOST_RX_USER_BITS = 21;
  localparam int FUNCTION_BITS     = 10;

  // Slice crossbar tuser (no port field)
  localparam int XBAR_TX_USER_BITS = 21;
  localparam int XBAR_RX_USER_BITS = 18;

  // Configuration bus
  localparam int REG_ADDR_BITS   = 16;
  localparam int SLICE_ADDR_BITS = 12;

  // Cell buffer
  localparam int CELLS      = 512;
  localparam int CELL_BITS  = 9;
  localparam int CELL_BEATS = 4;

  // Ethernet
  localparam logic [15:0] S_TAG_TPID = 16'h88A8;

  // Identification
  localparam logic [31:0] PE_ID = 32'h5045_0001;

endpackage
