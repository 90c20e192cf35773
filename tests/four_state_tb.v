`timescale 1ns / 1ps

module four_state_tb;

    localparam RESET_CYCLES = 4;
    localparam RUN_CYCLES = 700;

    reg         clk;
    reg         rst_n;
    reg         host_cmd_valid;
    reg  [63:0] host_cmd_data;
    reg         ahb_hsel;
    reg  [11:0] ahb_haddr;
    reg  [1:0]  ahb_htrans;
    reg         ahb_hwrite;
    reg  [2:0]  ahb_hsize;
    reg  [31:0] ahb_hwdata;
    reg         ahb_hready;
    reg         wr_evt_valid;
    reg  [63:0] wr_evt_data;
    reg         prom_cmd_ready;
    reg         prom_cpl_valid;
    reg  [15:0] prom_cpl_data;
    reg         scan_en;
    reg         scan_mode;
    reg  [7:0]  scan_in;

    wire        host_cmd_ready;
    wire        host_rsp_valid;
    wire [31:0] host_rsp_data;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        wr_evt_ready;
    wire        prom_cmd_valid;
    wire [63:0] prom_cmd_data;
    wire [7:0]  scan_out;

    rci_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .host_cmd_valid (host_cmd_valid),
        .host_cmd_ready (host_cmd_ready),
        .host_cmd_data  (host_cmd_data),
        .host_rsp_valid (host_rsp_valid),
        .host_rsp_data  (host_rsp_data),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .wr_evt_valid   (wr_evt_valid),
        .wr_evt_ready   (wr_evt_ready),
        .wr_evt_data    (wr_evt_data),
        .prom_cmd_valid (prom_cmd_valid),
        .prom_cmd_ready (prom_cmd_ready),
        .prom_cmd_data  (prom_cmd_data),
        .prom_cpl_valid (prom_cpl_valid),
        .prom_cpl_data  (prom_cpl_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // controls idle, data unknown
    initial begin
        clk = 1'b0;
        rst_n = 1'bx;
        host_cmd_valid = 1'b0;
        host_cmd_data = {64{1'bx}};
        ahb_hsel = 1'b0;
        ahb_haddr = {12{1'bx}};
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'bx;
        ahb_hsize = 3'bxxx;
        ahb_hwdata = {32{1'bx}};
        ahb_hready = 1'b1;
        wr_evt_valid = 1'b0;
        wr_evt_data = {64{1'bx}};
        prom_cmd_ready = 1'b1;
        prom_cpl_valid = 1'b0;
        prom_cpl_data = {16{1'bx}};
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'hxx;
    end

    always #4.255 clk = ~clk;

    // rst_n falls between edges, is held for the minimum, and rises after the
    // falling edge that samples the last cycle of reset
    integer edges_in_reset;
    initial begin
        edges_in_reset = 0;
        #2.0 rst_n = 1'b0;
        repeat (RESET_CYCLES) begin
            @(posedge clk);
            edges_in_reset = edges_in_reset + 1;
        end
        @(negedge clk);
        #1.0 rst_n = 1'b1;
    end

    wire [6:0] controls;
    assign controls = {host_cmd_ready, host_rsp_valid, wr_evt_ready, prom_cmd_valid, ahb_hreadyout, ahb_hresp, ^scan_out};

    function [8*14-1:0] control_name;
        input integer index;
        case (index)
            6: control_name = "host_cmd_ready";
            5: control_name = "host_rsp_valid";
            4: control_name = "wr_evt_ready";
            3: control_name = "prom_cmd_valid";
            2: control_name = "ahb_hreadyout";
            1: control_name = "ahb_hresp";
            default: control_name = "scan_out";
        endcase
    endfunction

    // sampled mid-cycle, from the first rising edge in reset onward
    integer cycle;
    integer unknown;
    integer active;
    integer index;
    initial begin
        cycle = 0;
        unknown = 0;
        active = 0;
        wait (edges_in_reset == 1);
        while (cycle < RESET_CYCLES + RUN_CYCLES) begin
            @(negedge clk);
            for (index = 0; index < 7; index = index + 1) begin
                if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
                    if (unknown < 10)
                        $display("four_state: cycle %0d: %0s is %b", cycle, control_name(index), controls[index]);
                    unknown = unknown + 1;
                end
            end
            if (rst_n === 1'b0 && (controls[6:1] !== 6'b0)) begin
                if (active < 10)
                    $display("four_state: cycle %0d: in reset, ready, valid and hresp are %b", cycle, controls[6:1]);
                active = active + 1;
            end
            cycle = cycle + 1;
        end

        // the sweep has ended and the idle engine answers nothing
        if (host_cmd_ready !== 1'b1 || wr_evt_ready !== 1'b1 || ahb_hreadyout !== 1'b1)
            $display("four_state: FAIL still not ready %0d cycles after reset", RUN_CYCLES);
        else if (unknown || active)
            $display("four_state: FAIL %0d unknown control samples, %0d samples with a control active in reset, over %0d cycles",
                     unknown, active, cycle);
        else
            $display("four_state: PASS 7 control outputs known over %0d cycles from the first edge in reset, quiet in reset and ready after the sweep",
                     cycle);
        $finish;
    end

endmodule
