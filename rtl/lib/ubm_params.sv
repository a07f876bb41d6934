// Sizing constants shared by the partition and the top
package ubm_params;

    // RRC span in symbols, even, 6 to 12. It sets the partition's size and the fixed latency.
    localparam int RrcSpan = 6;

endpackage
