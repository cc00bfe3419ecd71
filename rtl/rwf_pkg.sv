// Shared constants

package rwf_pkg;

    // Map entries 0 to 127 are the windowed registers, 129 to 135 the globals.
    // Entry 128 stands for %g0 and is never held.
    localparam int MapIndexWidth = 8;
    localparam int MapSlots = 136;
    localparam int GlobalBase = 128;

    localparam int TagWidth = 7;
    localparam int EntryWidth = 6;
    localparam int Checkpoints = 8;

    // Source kinds
    localparam logic [1:0] SourceZero = 2'd0;
    localparam logic [1:0] SourceGlobal = 2'd1;
    localparam logic [1:0] SourceStore = 2'd2;
    localparam logic [1:0] SourceBuffer = 2'd3;

endpackage
