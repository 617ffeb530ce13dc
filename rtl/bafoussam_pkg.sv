package bafoussam_pkg;

  // sizes
  localparam int CHANNELS = 4;
  localparam int RANKS = 2;
  localparam int BANKS = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam int LOOKAHEAD = 2;
  localparam int ROW_BITS = 14;
  localparam int COLUMN_BITS = 7;
  localparam int ID_BITS = 8;
  localparam int LINE_BITS = 6;
  localparam int ADDR_BITS = 33;
  localparam int DFI_ADDR_BITS = 14;
  localparam int TAG_FIFO_DEPTH = 4;

  // reset and initialization lengths
  localparam int SYS_RESET_CYCLES = 8;
  localparam int MC_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int INIT_CKE_CYCLES = 20000;

  // register ring
  localparam logic [7:0] RING_NODE_ADDRESS = 8'h3a;

  // request word: 41 data bits, 7 check bits
  localparam int DATA_BITS = 41;
  localparam int CHECK_BITS = 7;
  localparam int WORD_BITS = DATA_BITS + CHECK_BITS;


  // Hsiao code: data columns of weight 3, then of weight 5
  function automatic logic [DATA_BITS*CHECK_BITS-1:0] secded_matrix();
    logic [DATA_BITS*CHECK_BITS-1:0] matrix;
    int count;
    int ones;
    matrix = '0;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 1; value < (1 << CHECK_BITS); value++) begin
        ones = 0;
        for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
          ones += (value >> bit_index) & 1;
        end
        if (ones == weight && count < DATA_BITS) begin
          matrix[count*CHECK_BITS +: CHECK_BITS] = value[CHECK_BITS-1:0];
          count++;
        end
      end
    end
    return matrix;
  endfunction

  localparam logic [DATA_BITS*CHECK_BITS-1:0] SECDED_MATRIX = secded_matrix();

  typedef struct packed {
    logic write;
    logic rank;
    logic [2:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [COLUMN_BITS-1:0] column;
    logic [ID_BITS-1:0] id;
    logic [LINE_BITS-1:0] line;
    logic last;
  } request_t;

  typedef struct packed {
    logic write;
    logic [ID_BITS-1:0] id;
    logic [LINE_BITS-1:0] line;
    logic last;
  } tag_t;

  // timing set, counts in controller cycles unless noted
  typedef struct packed {
    logic [2:0] cas_latency;
    logic [2:0] write_recovery;
    logic [3:0] t_rcd;
    logic [3:0] t_rp;
    logic [4:0] t_ras;
    logic [4:0] t_rc;
    logic [3:0] t_rrd;
    logic [4:0] t_faw;
    logic [3:0] t_wr;
    logic [3:0] t_wtr;
    logic [3:0] t_rtw;
    logic [3:0] t_rtp;
    logic [6:0] t_rfc;
    logic [11:0] t_refi;
    logic [7:0] t_xsr;
    logic [2:0] t_mrd;
    logic [2:0] t_rtr;
  } timing_t;

  typedef struct packed {
    logic [DFI_ADDR_BITS-1:0] address;
    logic [2:0] bank;
    logic ras_n;
    logic cas_n;
    logic we_n;
    logic [RANKS-1:0] cs_n;
    logic [RANKS-1:0] cke;
    logic [RANKS-1:0] odt;
  } dfi_t;

  // reset values of the two timing sets: DDR2-400 at 100 MHz, and 275 MHz DRAM clock
  localparam timing_t TIMING_SLOW_DEFAULT = '{
    cas_latency: 3'd3, write_recovery: 3'd3,
    t_rcd: 4'd2, t_rp: 4'd2, t_ras: 5'd5, t_rc: 5'd6, t_rrd: 4'd1, t_faw: 5'd4,
    t_wr: 4'd5, t_wtr: 4'd4, t_rtw: 4'd3, t_rtp: 4'd2, t_rfc: 7'd13, t_refi: 12'd780,
    t_xsr: 8'd100, t_mrd: 3'd1, t_rtr: 3'd3};

  localparam timing_t TIMING_FAST_DEFAULT = '{
    cas_latency: 3'd5, write_recovery: 3'd5,
    t_rcd: 4'd3, t_rp: 4'd3, t_ras: 5'd7, t_rc: 5'd9, t_rrd: 4'd2, t_faw: 5'd6,
    t_wr: 4'd7, t_wtr: 4'd6, t_rtw: 4'd3, t_rtp: 4'd3, t_rfc: 7'd18, t_refi: 12'd1072,
    t_xsr: 8'd100, t_mrd: 3'd1, t_rtr: 3'd3};

endpackage
