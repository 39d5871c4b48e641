package thp_pkg;

    // complex multiply-accumulators per lane, 3 or 4; 3 was chosen from the first synthesis
    localparam int LANE_MACS = 3;

    localparam int LANE_INTERVAL = (LANE_MACS == 3) ? 11 : 9;
    localparam int TONES = (LANE_MACS == 3) ? 800 : 960;

endpackage
