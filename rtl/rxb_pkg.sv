// ============================================================================
// rxb_pkg.sv : shared sizes and types
// ============================================================================

package rxb_pkg;

  // --------------------------------------------------------------------------
  // Fabric
  // --------------------------------------------------------------------------

  localparam int VCS           = 32;
  localparam int CLASSES       = 4;
  localparam int VCS_PER_CLASS = VCS / CLASSES;
  localparam int CREDITS       = 23;
  localparam int MAX_PACKET    = 16;
  localparam int FLIT_BITS     = 256;
  localparam int SIDEBAND_BITS = 40;

  localparam int VC_BITS       = 5;
  localparam int CLASS_BITS    = 2;
  localparam int BUCKET_BITS   = 5;
  localparam int GROUP_BITS    = 10;
  localparam int LENGTH_BITS   = 5;

  // sideband fields
  localparam int SB_VC         = 0;
  localparam int SB_CLASS      = 5;
  localparam int SB_GROUP      = 7;
  localparam int SB_HEAD       = 38;
  localparam int SB_TAIL       = 39;

  // --------------------------------------------------------------------------
  // Pool and link memory
  // --------------------------------------------------------------------------

  localparam int BANKS         = 4;
  localparam int BANK_SLOTS    = 256;
  localparam int SLOT_BITS     = 10;
  localparam int INDEX_BITS    = 8;
  localparam int BANK_BITS     = 2;
  localparam int HALF_BITS     = FLIT_BITS / 2;
  localparam int PREFETCH      = 4;

  localparam int LINK_MACROS   = 2;
  localparam int LINK_ROW_BITS = 7;
  localparam int LINK_BITS     = 64;
  localparam int ENTRY_BITS    = 16;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  localparam int COMPLETION_DEPTH = 32;
  localparam int READ_STAGES      = 4;
  localparam int EGRESS_DEPTH     = READ_STAGES + 2;

  // A class owns eight VCs of 23 credits, so a VOQ never holds more than 184
  // flits.
  localparam int VOQ_COUNT_BITS   = $clog2(VCS_PER_CLASS * CREDITS + 1);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef logic [SLOT_BITS-1:0] slot_t;

  // Link entry of a slot. vc and last describe the slot's own flit, and next
  // is the slot after it in its VOQ. The entry is written only once next is
  // known, by the packet's next flit or by the join of the VOQ's next packet.
  typedef struct packed {
    logic [VC_BITS-1:0] vc;
    logic               last;
    slot_t              next;
  } link_entry_t;

  // closed packet on its way to its VOQ
  typedef struct packed {
    logic [CLASS_BITS-1:0]  traffic_class;
    logic [BUCKET_BITS-1:0] bucket;
    slot_t                  head;
    slot_t                  tail;
    logic [LENGTH_BITS-1:0] length;
    logic [VC_BITS-1:0]     vc;
  } completion_t;

endpackage
