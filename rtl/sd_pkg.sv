package sd_pkg;

  // array and detection
  localparam int RX_CHANNELS = 8;
  localparam int TX_SLOTS = 4;
  localparam int ELEMENTS = 32;
  localparam int BEATS = 16;
  localparam int FFT_POINTS = 64;

  // store and ring
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int DESC_QUEUE_DEPTH = 16;

  // formats
  localparam int SAMPLE_BITS = 16;
  localparam int ID_BITS = 12;
  localparam int DOPPLER_BITS = 8;
  localparam int PHASE_BITS = 10;
  localparam int AZIMUTH_BITS = 22;
  localparam int RESIDUAL_BITS = 16;

  // cycle bounds
  localparam int ITERATION_BOUND = 68;
  localparam int LOOP_BOUND = 480;
  localparam int DESC_WAIT_BOUND = 256;
  localparam int TABLE_WAIT_BOUND = 68;

  // table lookup latency from request to registered (cos, sin)
  localparam int LOOKUP_LATENCY = 3;

  localparam logic [31:0] BLOCK_ID = 32'h5D0A_0001;

  typedef struct packed {
    logic signed [15:0] q;
    logic signed [15:0] i;
  } sample_t;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic signed [DOPPLER_BITS-1:0] doppler;
  } tag_t;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [15:0] azimuth;
    logic [15:0] doppler;
    logic [11:0] power;
    logic singular;
    logic [1:0] iterations;
  } result_t;

endpackage
