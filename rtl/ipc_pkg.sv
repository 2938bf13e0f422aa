// Shared widths, field positions and codes of the interrupt presentation controller.
package ipc_pkg;

  // SIZES
  localparam int NUM_THREADS_BUILT = 69;         // thread contexts: 48 to 96 allowed, 69 gives the planned size
  localparam int SOURCE_BITS = 13;
  localparam int QUEUE_BITS = 12;
  localparam int VP_BITS = 9;
  localparam int THREAD_BITS = 7;
  localparam int PRIO_BITS = 3;
  localparam int CURRENT_BITS = 4;               // 0 masks every priority, 8 accepts all
  localparam int ADDR_BITS = 40;
  localparam int TAG_BITS = 8;
  localparam int COMPLETION_ENTRIES = 24;

  // EVENT STATES
  localparam logic [1:0] ES_RESET = 2'd0;
  localparam logic [1:0] ES_PENDING = 2'd1;
  localparam logic [1:0] ES_QUEUED = 2'd2;
  localparam logic [1:0] ES_OFF = 2'd3;

  // NOTIFICATION
  localparam logic [1:0] NTF_TRIGGER = 2'd0;
  localparam logic [1:0] NTF_EOI = 2'd1;

  // RINGS AND LEVELS
  localparam logic [1:0] RING_HW = 2'd0;
  localparam logic [1:0] RING_HV = 2'd1;
  localparam logic [1:0] RING_OS = 2'd2;
  localparam logic [1:0] RING_USR = 2'd3;

  // THREAD MANAGEMENT OPCODES
  localparam logic [3:0] TM_ACK = 4'd0;
  localparam logic [3:0] TM_SET_PRIO = 4'd1;
  localparam logic [3:0] TM_PUSH = 4'd2;
  localparam logic [3:0] TM_PULL = 4'd3;
  localparam logic [3:0] TM_READ = 4'd4;
  localparam logic [3:0] TM_NONE = 4'hF;         // acknowledge found nothing to take

  // MEMORY TAG KINDS
  localparam logic [1:0] KIND_QUEUE_WRITE = 2'd0;
  localparam logic [1:0] KIND_ASN_FILL = 2'd1;
  localparam logic [1:0] KIND_DESC_FILL = 2'd2;
  localparam logic [1:0] KIND_DESC_WRITEBACK = 2'd3;

endpackage
