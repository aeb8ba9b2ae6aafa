package ebr_pkg;

  // sizes
  localparam int SECTORS = 6;
  localparam int REGIONS = 8;
  localparam int PARTITIONS = 4;
  localparam int LOCAL_REGIONS = 2;
  localparam int BANKS_PER_REGION = 3;
  localparam int FIFO_DEPTH = 10;
  localparam int HALF_ENTRIES = 64;
  localparam int MUON_REGION_LIMIT = 16;
  localparam int EVENT_MIN_CYCLES = 150;

  // readout schedule, in core cycles after the boundary reaches the fifo inputs
  localparam int READ_START = 3;
  localparam int SLOT_CYCLES = 64;

  // object word fields
  localparam int PHI_MSB = 63;
  localparam int PHI_LSB = 54;
  localparam int ETA_MSB = 53;
  localparam int ETA_LSB = 44;

  // partition counter indices on the register bus
  localparam int PART_COUNTERS = 18;
  localparam int BANK_COUNTER_BASE = 12;

  // top counters, in register map order
  localparam int TOP_COUNTERS = 17;

endpackage
