package oen_pkg;

  // record kinds
  localparam logic [7:0] KIND_ORDER = 8'h01;
  localparam logic [7:0] KIND_LOAD = 8'h02;

  // drop causes, one-hot bit positions of ev_drop
  localparam int CAUSE_KIND = 0;
  localparam int CAUSE_FRAME = 1;
  localparam int CAUSE_KEEP = 2;
  localparam int CAUSE_FIELD = 3;
  localparam int CAUSE_STRING = 4;

  // message format
  localparam int FIELDS = 32;
  localparam int STRINGS = 4;
  localparam int HEADER_BYTES = 7;
  localparam int STRING_BYTES = 32;
  localparam int BODY_BEATS = 8;
  localparam int RECORD_BEATS = BODY_BEATS + 1;

  // record queue, shared by the ingress and the packer
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = 3;

  // body beats waiting for compaction
  localparam int BODY_DEPTH = 8;
  localparam int BODY_BITS = 3;

  // compacted header and field bytes waiting for the aligner, in 32-byte slots
  localparam int RING_DEPTH = 8;
  localparam int RING_BITS = 3;

  // Admission limits, counted from the state seen two edges before the
  // header is taken. BEATS is the output beats ahead of the new record's
  // first byte, STEPS the cycles until the aligner is free for it, READS the
  // string pool operations ahead of its first read, and SAMPLE the edges,
  // from the next one, until the MAC samples the beat that will hold its
  // first byte.
  localparam int ADMIT_BEATS = 14;
  localparam int ADMIT_STEPS = 12;
  localparam int ADMIT_COMPACT = 6;
  localparam int ADMIT_READS = 5;
  localparam int ADMIT_SAMPLE = 14;

  // Edges from a header to the first aligner step of a short record, and to
  // the arrival of its field layout at the compactor.
  localparam int READY_EDGE = 10;
  localparam int LAYOUT_EDGE = 7;

  // longest record of a header beat alone, in bytes and beats
  localparam int SHORT_RECORD_BYTES = HEADER_BYTES + STRINGS * (1 + STRING_BYTES);
  localparam int SHORT_BEATS = (SHORT_RECORD_BYTES + 31) / 32;

endpackage
