// Shared sizes, field positions and status values
package iosm_pkg;

  // tags, generations, parent slots
  localparam int TAG_BITS = 10;
  localparam int GEN_BITS = 6;
  localparam int SLOT_BITS = 9;
  localparam int TAGS = 1024;
  localparam int SLOTS = 512;
  localparam int STATUS_BITS = 15;

  // sub-command table entry
  localparam int TE_SLOT_LO = 0;
  localparam int TE_LAP = 9;
  localparam int TE_GEN_LO = 10;
  localparam int TE_PATH_LO = 16;
  localparam int TE_REISSUE_LO = 20;
  localparam int TE_LAST = 22;
  localparam int TE_WHOLE = 23;
  localparam int TE_OFFSET_LO = 24;
  localparam int TE_LENGTH_LO = 40;
  localparam int TE_COUNT_LO = 52;

  // parent context entry
  localparam int PC_LAP = 0;
  localparam int PC_STARTED = 1;
  localparam int PC_KNOWN = 2;
  localparam int PC_COUNT_LO = 3;
  localparam int PC_MERGED_LO = 15;
  localparam int PC_ERROR = 28;
  localparam int PC_STATUS_LO = 29;

  // parent descriptor
  localparam int PD_CDW0_LO = 0;
  localparam int PD_NSID_LO = 16;
  localparam int PD_SGL_LO = 48;
  localparam int PD_SLBA_LO = 176;
  localparam int PD_FLAGS_LO = 240;

  // opcodes that are split
  localparam logic [7:0] OPC_WRITE = 8'h01;
  localparam logic [7:0] OPC_READ = 8'h02;

  // status values made here
  localparam logic [STATUS_BITS-1:0] STATUS_PATHING = 15'h0371;
  localparam logic [STATUS_BITS-1:0] STATUS_INVALID_FIELD = 15'h0002;

  // path-related status code type
  localparam logic [2:0] SCT_PATH = 3'h3;

endpackage
