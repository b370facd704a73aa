package maloja_pkg;

  // symbol flags carried with every core symbol
  localparam int FLAG_WIDTH = 11;
  localparam int FLAG_VALID = 0;
  localparam int FLAG_SOF = 1;
  localparam int FLAG_KNOWN = 2;
  localparam int FLAG_PILOT = 3;
  localparam int FLAG_FIELD_LAST = 4;
  localparam int FLAG_HEADER = 5;
  localparam int FLAG_PILOTS_ON = 6;
  localparam int FLAG_LOCKED = 7;
  localparam int FLAG_REF_LSB = 8;
  // an SOF in lock below the lock state's bound but at half the threshold: a field whose
  // phase the pilot phase estimator takes only when its amplitude shows the pattern
  localparam int FLAG_HELD = 10;

  // modulation codes of FRAME_CONFIG
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_8PSK = 2'd1;
  localparam logic [1:0] MOD_16APSK = 2'd2;

endpackage
