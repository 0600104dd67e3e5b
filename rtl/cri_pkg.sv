// Hoverfly-CRI sizes and pipeline stage counts
package cri_pkg;

  // sizing
  parameter int NSLOTS = 32;
  parameter int SLOT_W = 5;
  parameter int NCHAN = 16;
  parameter int NPART = 4;
  parameter int CHAN_PER_PART = 4;
  parameter int NCTX = 4;
  parameter int NLANES = 4;
  parameter int QDEPTH = 4;
  parameter int QPTR_W = 2;
  parameter int QCOUNT_W = 3;

  // formats
  parameter int ADDR_W = 43;
  parameter int ATTR_W = 8;
  parameter int REQ_W = 64;
  parameter int DESC_W = 128;
  parameter int ROWLEN_W = 12;
  parameter int ROWCNT_W = 12;
  parameter int STRIDE_W = 27;
  parameter int CHAN_W = 4;

  // configuration
  parameter int NMASKS = 4;
  parameter int MASK_W = 43;
  parameter int CREDIT_W = 6;
  parameter int CREDIT_RESET = 8;

  // stage counts behind the retire delay
  parameter int SEND_TO_WRITE = 3;
  parameter int WRITE_TO_BUSY = 2;
  parameter int RETIRE_DELAY = SEND_TO_WRITE + WRITE_TO_BUSY;

endpackage
