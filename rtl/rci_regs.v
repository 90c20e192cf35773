module rci_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg         ctrl_fill_en,
    output reg         ctrl_admit_en,
    output reg         ctrl_age_en,
    output reg  [3:0]  admit_thresh,
    output reg  [15:0] halve_interval,
    output reg  [15:0] age_interval,
    output reg  [7:0]  init_heat,
    input  wire        status_ready,
    input  wire [3:0]  status_untracked,
    input  wire        inc_host_cmd,
    input  wire [2:0]  inc_admit_drops,
    input  wire [2:0]  inc_admit_inserts,
    input  wire        inc_promotion,
    input  wire        err_stray_end,
    input  wire        err_stray_cpl,
    input  wire        err_cpl_overflow,
    input  wire        err_bad_opcode
);

    localparam [9:0] WORD_CTRL           = 10'h000;
    localparam [9:0] WORD_STATUS         = 10'h001;
    localparam [9:0] WORD_ADMIT_THRESH   = 10'h002;
    localparam [9:0] WORD_HALVE_INTERVAL = 10'h003;
    localparam [9:0] WORD_AGE_INTERVAL   = 10'h004;
    localparam [9:0] WORD_INIT_HEAT      = 10'h005;
    localparam [9:0] WORD_HOST_CMDS      = 10'h008;
    localparam [9:0] WORD_ADMIT_DROPS    = 10'h009;
    localparam [9:0] WORD_ADMIT_INSERTS  = 10'h00A;
    localparam [9:0] WORD_PROMOTIONS     = 10'h00B;
    localparam [9:0] WORD_ERRORS         = 10'h00C;

    reg  [31:0] host_cmds;
    reg  [31:0] admit_drops;
    reg  [31:0] admit_inserts;
    reg  [31:0] promotions;
    reg  [3:0]  errors;

    reg         data_loaded;
    reg         data_valid;
    reg         data_error;
    reg         data_write;
    reg  [10:0] data_select;

    // address phase decode
    wire [9:0] word = ahb_haddr[11:2];

    wire hit_ctrl           = word == WORD_CTRL;
    wire hit_status         = word == WORD_STATUS;
    wire hit_admit_thresh   = word == WORD_ADMIT_THRESH;
    wire hit_halve_interval = word == WORD_HALVE_INTERVAL;
    wire hit_age_interval   = word == WORD_AGE_INTERVAL;
    wire hit_init_heat      = word == WORD_INIT_HEAT;
    wire hit_host_cmds      = word == WORD_HOST_CMDS;
    wire hit_admit_drops    = word == WORD_ADMIT_DROPS;
    wire hit_admit_inserts  = word == WORD_ADMIT_INSERTS;
    wire hit_promotions     = word == WORD_PROMOTIONS;
    wire hit_errors         = word == WORD_ERRORS;

    wire mapped = hit_ctrl | hit_status | hit_admit_thresh | hit_halve_interval | hit_age_interval | hit_init_heat | hit_host_cmds | hit_admit_drops | hit_admit_inserts | hit_promotions | hit_errors;
    wire legal = mapped & (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

    wire transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire take_error = transfer & ~legal;

    // data phase
    // the address phase registers have no reset, so that one completed on a
    // shared fabric at R1 is kept until the engine leaves reset. While the
    // engine is in reset they clear at every edge with ahb_hready low that
    // does not follow a load, which drops their power-up state and any
    // address phase completed while rst_n is low.
    wire [10:0] select = {hit_errors, hit_promotions, hit_admit_inserts, hit_admit_drops, hit_host_cmds, hit_init_heat, hit_age_interval, hit_halve_interval, hit_admit_thresh, hit_status, hit_ctrl};

    always @(posedge clk) begin
        data_loaded <= ahb_hready;
        if (ahb_hready) begin
            data_valid <= ahb_hsel & ahb_htrans[1] & legal;
            data_error <= ahb_hsel & ahb_htrans[1] & ~legal;
            data_write <= ahb_hwrite;
            data_select <= select;
        end else if (!rst_n && !data_loaded) begin
            data_valid <= 1'b0;
            data_error <= 1'b0;
        end
    end

    // response
    // an illegal transfer taken as the engine leaves reset starts its ERROR
    // response on the next edge, the only time out of reset that
    // ahb_hreadyout and ahb_hresp are both low.
    wire late_error = data_error & ~ahb_hreadyout & ~ahb_hresp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
        end else begin
            ahb_hreadyout <= ~(take_error | late_error);
            ahb_hresp <= take_error | late_error | (ahb_hresp & ~ahb_hreadyout);
        end
    end

    // a legal transfer takes effect in the cycle that ends its data phase
    wire [10:0] data_hit = data_select & {11{data_valid}};
    wire data_end = data_write & ahb_hreadyout;

    wire write_ctrl           = data_end & data_hit[0];
    wire write_admit_thresh   = data_end & data_hit[2];
    wire write_halve_interval = data_end & data_hit[3];
    wire write_age_interval   = data_end & data_hit[4];
    wire write_init_heat      = data_end & data_hit[5];
    wire write_errors         = data_end & data_hit[10];

    // narrow registers
    wire [3:0] errors_cleared = write_errors ? ahb_hwdata[3:0] : 4'b0000;
    wire [3:0] errors_raised = {err_bad_opcode, err_cpl_overflow, err_stray_cpl, err_stray_end};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_fill_en <= 1'b0;
            ctrl_admit_en <= 1'b0;
            ctrl_age_en <= 1'b0;
            admit_thresh <= 4'd2;
            errors <= 4'b0000;
        end else begin
            if (write_ctrl) begin
                ctrl_fill_en <= ahb_hwdata[0];
                ctrl_admit_en <= ahb_hwdata[1];
                ctrl_age_en <= ahb_hwdata[2];
            end
            if (write_admit_thresh) begin
                admit_thresh <= ahb_hwdata[3:0];
            end
            errors <= (errors & ~errors_cleared) | errors_raised;
        end
    end

    // wide registers
    wire halve_interval_clk;
    wire age_interval_clk;
    wire init_heat_clk;

    rci_clock_gate u_gate_halve_interval (
        .clk       (clk),
        .enable    (write_halve_interval),
        .scan_mode (scan_mode),
        .gated_clk (halve_interval_clk)
    );

    rci_clock_gate u_gate_age_interval (
        .clk       (clk),
        .enable    (write_age_interval),
        .scan_mode (scan_mode),
        .gated_clk (age_interval_clk)
    );

    rci_clock_gate u_gate_init_heat (
        .clk       (clk),
        .enable    (write_init_heat),
        .scan_mode (scan_mode),
        .gated_clk (init_heat_clk)
    );

    always @(posedge halve_interval_clk or negedge rst_n) begin
        if (!rst_n) begin
            halve_interval <= 16'h1000;
        end else begin
            halve_interval <= ahb_hwdata[15:0];
        end
    end

    always @(posedge age_interval_clk or negedge rst_n) begin
        if (!rst_n) begin
            age_interval <= 16'h0400;
        end else begin
            age_interval <= ahb_hwdata[15:0];
        end
    end

    always @(posedge init_heat_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_heat <= 8'h20;
        end else begin
            init_heat <= ahb_hwdata[7:0];
        end
    end

    // event counters
    wire host_cmds_clk;
    wire admit_drops_clk;
    wire admit_inserts_clk;
    wire promotions_clk;

    rci_clock_gate u_gate_host_cmds (
        .clk       (clk),
        .enable    (inc_host_cmd),
        .scan_mode (scan_mode),
        .gated_clk (host_cmds_clk)
    );

    rci_clock_gate u_gate_admit_drops (
        .clk       (clk),
        .enable    (|inc_admit_drops),
        .scan_mode (scan_mode),
        .gated_clk (admit_drops_clk)
    );

    rci_clock_gate u_gate_admit_inserts (
        .clk       (clk),
        .enable    (|inc_admit_inserts),
        .scan_mode (scan_mode),
        .gated_clk (admit_inserts_clk)
    );

    rci_clock_gate u_gate_promotions (
        .clk       (clk),
        .enable    (inc_promotion),
        .scan_mode (scan_mode),
        .gated_clk (promotions_clk)
    );

    always @(posedge host_cmds_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_cmds <= 32'd0;
        end else begin
            host_cmds <= host_cmds + 32'd1;
        end
    end

    always @(posedge admit_drops_clk or negedge rst_n) begin
        if (!rst_n) begin
            admit_drops <= 32'd0;
        end else begin
            admit_drops <= admit_drops + {29'd0, inc_admit_drops};
        end
    end

    always @(posedge admit_inserts_clk or negedge rst_n) begin
        if (!rst_n) begin
            admit_inserts <= 32'd0;
        end else begin
            admit_inserts <= admit_inserts + {29'd0, inc_admit_inserts};
        end
    end

    always @(posedge promotions_clk or negedge rst_n) begin
        if (!rst_n) begin
            promotions <= 32'd0;
        end else begin
            promotions <= promotions + 32'd1;
        end
    end

    // read data
    // answer a read in its data phase from the registers as they stand, so a
    // write just ahead of it is visible and increments in the data phase are not
    assign ahb_hrdata = ({32{data_hit[0]}} & {29'd0, ctrl_age_en, ctrl_admit_en, ctrl_fill_en})
                      | ({32{data_hit[1]}} & {24'd0, status_untracked, 3'd0, status_ready})
                      | ({32{data_hit[2]}} & {28'd0, admit_thresh})
                      | ({32{data_hit[3]}} & {16'd0, halve_interval})
                      | ({32{data_hit[4]}} & {16'd0, age_interval})
                      | ({32{data_hit[5]}} & {24'd0, init_heat})
                      | ({32{data_hit[6]}} & host_cmds)
                      | ({32{data_hit[7]}} & admit_drops)
                      | ({32{data_hit[8]}} & admit_inserts)
                      | ({32{data_hit[9]}} & promotions)
                      | ({32{data_hit[10]}} & {28'd0, errors});

endmodule
