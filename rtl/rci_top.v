module rci_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        host_cmd_valid,
    output wire        host_cmd_ready,
    input  wire [63:0] host_cmd_data,
    output wire        host_rsp_valid,
    output wire [31:0] host_rsp_data,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        wr_evt_valid,
    output wire        wr_evt_ready,
    input  wire [63:0] wr_evt_data,
    output wire        prom_cmd_valid,
    input  wire        prom_cmd_ready,
    output wire [63:0] prom_cmd_data,
    input  wire        prom_cpl_valid,
    input  wire [15:0] prom_cpl_data,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // IFW_DEPTH matches the default of rci_bank and the widths follow it
    localparam IFW_DEPTH = 32;
    localparam TABLE_BITS = 6;
    localparam COMPLETION_POINTER_BITS = 5;

    wire        rst_sync_n;
    reg         ready;

    wire        ctrl_fill_en;
    wire        ctrl_admit_en;
    wire        ctrl_age_en;
    wire [3:0]  admit_thresh;
    wire [15:0] halve_interval;
    wire [15:0] age_interval;
    wire [7:0]  init_heat;

    wire        host_accepted;
    wire        bad_opcode;
    wire        error_valid;
    wire [7:0]  error_tag;
    wire        error_taken;
    wire [3:0]  host_push;
    wire [53:0] host_data;
    wire [3:0]  host_full;

    wire         write_stall;
    wire [3:0]   event_pop;
    wire [3:0]   event_valid;
    wire [227:0] event_head;
    wire [143:0] event_buckets;
    wire [15:0]  event_occupied;
    wire         spill_valid;
    wire [1:0]   spill_bank;
    wire [8:0]   spill_bucket;

    wire [3:0]   completion_pop;
    wire [3:0]   completion_valid;
    wire [31:0]  completion_head;
    wire         completion_overflow;

    wire         adm_valid;
    wire [41:0]  adm_hash;
    wire         adm_ready;
    wire [2:0]   admit_drops;
    wire         admission_ready;
    wire [3:0]   miss_valid;
    wire [167:0] miss_hash;
    wire [2:0]   admit_inserted;

    wire [3:0]   age_valid;
    wire [35:0]  age_bucket;
    wire [3:0]   age_grant;

    wire         credit_return;
    wire [3:0]   untracked_any;

    wire [3:0]   req_valid;
    wire [11:0]  req_op;
    wire [3:0]   req_admit;
    wire [3:0]   req_refuse;
    wire [35:0]  req_bucket;
    wire [123:0] req_tag;
    wire [63:0]  req_mask;
    wire [31:0]  req_id;
    wire [19:0]  req_entry;
    wire [7:0]   req_gen;
    wire [3:0]   req_error;

    wire [3:0]   rsp_valid;
    wire [3:0]   rsp_admit;
    wire [15:0]  rsp_status;
    wire [31:0]  rsp_id;
    wire [35:0]  rsp_bucket;
    wire [7:0]   rsp_way;
    wire [31:0]  rsp_heat;
    wire [123:0] rsp_tag;
    wire [3:0]   rsp_fill;
    wire [19:0]  rsp_fill_entry;
    wire [7:0]   rsp_fill_gen;
    wire [3:0]   rsp_free_fill;
    wire [3:0]   rsp_free_write;
    wire [3:0]   rsp_stray_end;
    wire [3:0]   rsp_stray_cpl;
    wire [3:0]   bank_ready;

    wire [3:0]   ret_valid;
    wire [3:0]   ret_admit;
    wire [15:0]  ret_status;
    wire [31:0]  ret_id;
    wire [35:0]  ret_bucket;
    wire [7:0]   ret_way;
    wire [31:0]  ret_heat;
    wire [123:0] ret_tag;
    wire [3:0]   ret_fill;
    wire [19:0]  ret_fill_entry;
    wire [7:0]   ret_fill_gen;
    wire [3:0]   ret_stray_end;
    wire [3:0]   ret_stray_cpl;

    assign scan_out = 8'd0;

    // reset and sweep
    rci_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_sync_n)
    );

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            ready <= 1'b0;
        end else begin
            ready <= (&bank_ready) & admission_ready;
        end
    end

    // south arm
    rci_host_ingress u_host_ingress (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_mode      (scan_mode),
        .enable         (ready),
        .host_cmd_valid (host_cmd_valid),
        .host_cmd_ready (host_cmd_ready),
        .host_cmd_data  (host_cmd_data),
        .response_sent  (host_rsp_valid),
        .write_stall    (write_stall),
        .queue_full     (host_full),
        .queue_push     (host_push),
        .queue_data     (host_data),
        .error_valid    (error_valid),
        .error_tag      (error_tag),
        .error_taken    (error_taken),
        .accepted       (host_accepted),
        .bad_opcode     (bad_opcode)
    );

    rci_response_merge u_response_merge (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_mode      (scan_mode),
        .ret_valid      (ret_valid),
        .ret_admit      (ret_admit),
        .ret_status     (ret_status),
        .ret_id         (ret_id),
        .ret_bucket     (ret_bucket),
        .ret_way        (ret_way),
        .ret_heat       (ret_heat),
        .ret_tag        (ret_tag),
        .error_valid    (error_valid),
        .error_tag      (error_tag),
        .error_taken    (error_taken),
        .host_rsp_valid (host_rsp_valid),
        .host_rsp_data  (host_rsp_data),
        .miss_valid     (miss_valid),
        .miss_hash      (miss_hash),
        .admit_inserted (admit_inserted)
    );

    rci_regs u_regs (
        .clk               (clk),
        .rst_n             (rst_sync_n),
        .scan_mode         (scan_mode),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ctrl_fill_en      (ctrl_fill_en),
        .ctrl_admit_en     (ctrl_admit_en),
        .ctrl_age_en       (ctrl_age_en),
        .admit_thresh      (admit_thresh),
        .halve_interval    (halve_interval),
        .age_interval      (age_interval),
        .init_heat         (init_heat),
        .status_ready      (ready),
        .status_untracked  (untracked_any),
        .inc_host_cmd      (host_accepted),
        .inc_admit_drops   (admit_drops),
        .inc_admit_inserts (admit_inserted),
        .inc_promotion     (prom_cmd_valid & prom_cmd_ready),
        .err_stray_end     (|ret_stray_end),
        .err_stray_cpl     (|ret_stray_cpl),
        .err_cpl_overflow  (completion_overflow),
        .err_bad_opcode    (bad_opcode)
    );

    // east arm
    rci_write_ingress u_write_ingress (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_mode      (scan_mode),
        .enable         (ready),
        .wr_evt_valid   (wr_evt_valid),
        .wr_evt_ready   (wr_evt_ready),
        .wr_evt_data    (wr_evt_data),
        .stall          (write_stall),
        .event_pop      (event_pop),
        .event_valid    (event_valid),
        .event_head     (event_head),
        .event_buckets  (event_buckets),
        .event_occupied (event_occupied),
        .spill_valid    (spill_valid),
        .spill_bank     (spill_bank),
        .spill_bucket   (spill_bucket)
    );

    rci_completion_ingress #(
        .DEPTH        (IFW_DEPTH),
        .POINTER_BITS (COMPLETION_POINTER_BITS),
        .COUNT_BITS   (TABLE_BITS)
    ) u_completion_ingress (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .scan_mode        (scan_mode),
        .enable           (ready),
        .prom_cpl_valid   (prom_cpl_valid),
        .prom_cpl_data    (prom_cpl_data),
        .completion_pop   (completion_pop),
        .completion_valid (completion_valid),
        .completion_head  (completion_head),
        .overflow         (completion_overflow)
    );

    rci_promotion u_promotion (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_mode      (scan_mode),
        .fill_valid     (ret_fill),
        .fill_bucket    (ret_bucket),
        .fill_way       (ret_way),
        .fill_tag       (ret_tag),
        .fill_entry     (ret_fill_entry),
        .fill_gen       (ret_fill_gen),
        .prom_cmd_valid (prom_cmd_valid),
        .prom_cmd_ready (prom_cmd_ready),
        .prom_cmd_data  (prom_cmd_data),
        .credit_return  (credit_return)
    );

    // west arm
    rci_admission u_admission (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_mode      (scan_mode),
        .admit_en       (ctrl_admit_en),
        .admit_thresh   (admit_thresh),
        .halve_interval (halve_interval),
        .miss_valid     (miss_valid),
        .miss_hash      (miss_hash),
        .adm_valid      (adm_valid),
        .adm_hash       (adm_hash),
        .adm_ready      (adm_ready),
        .drop_count     (admit_drops),
        .ready          (admission_ready)
    );

    // hub
    rci_aging u_aging (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_mode    (scan_mode),
        .age_en       (ctrl_age_en),
        .age_interval (age_interval),
        .age_grant    (age_grant),
        .age_valid    (age_valid),
        .age_bucket   (age_bucket)
    );

    rci_crossbar #(
        .IFW_DEPTH  (IFW_DEPTH),
        .TABLE_BITS (TABLE_BITS)
    ) u_crossbar (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .scan_mode        (scan_mode),
        .fill_en          (ctrl_fill_en),
        .host_push        (host_push),
        .host_data        (host_data),
        .host_full        (host_full),
        .event_valid      (event_valid),
        .event_head       (event_head),
        .event_buckets    (event_buckets),
        .event_occupied   (event_occupied),
        .spill_valid      (spill_valid),
        .spill_bank       (spill_bank),
        .spill_bucket     (spill_bucket),
        .event_pop        (event_pop),
        .completion_valid (completion_valid),
        .completion_head  (completion_head),
        .completion_pop   (completion_pop),
        .adm_valid        (adm_valid),
        .adm_hash         (adm_hash),
        .adm_ready        (adm_ready),
        .age_valid        (age_valid),
        .age_bucket       (age_bucket),
        .age_grant        (age_grant),
        .credit_return    (credit_return),
        .untracked_any    (untracked_any),
        .req_valid        (req_valid),
        .req_op           (req_op),
        .req_admit        (req_admit),
        .req_refuse       (req_refuse),
        .req_bucket       (req_bucket),
        .req_tag          (req_tag),
        .req_mask         (req_mask),
        .req_id           (req_id),
        .req_entry        (req_entry),
        .req_gen          (req_gen),
        .req_error        (req_error),
        .rsp_valid        (rsp_valid),
        .rsp_admit        (rsp_admit),
        .rsp_status       (rsp_status),
        .rsp_id           (rsp_id),
        .rsp_bucket       (rsp_bucket),
        .rsp_way          (rsp_way),
        .rsp_heat         (rsp_heat),
        .rsp_tag          (rsp_tag),
        .rsp_fill         (rsp_fill),
        .rsp_fill_entry   (rsp_fill_entry),
        .rsp_fill_gen     (rsp_fill_gen),
        .rsp_free_fill    (rsp_free_fill),
        .rsp_free_write   (rsp_free_write),
        .rsp_stray_end    (rsp_stray_end),
        .rsp_stray_cpl    (rsp_stray_cpl),
        .ret_valid        (ret_valid),
        .ret_admit        (ret_admit),
        .ret_status       (ret_status),
        .ret_id           (ret_id),
        .ret_bucket       (ret_bucket),
        .ret_way          (ret_way),
        .ret_heat         (ret_heat),
        .ret_tag          (ret_tag),
        .ret_fill         (ret_fill),
        .ret_fill_entry   (ret_fill_entry),
        .ret_fill_gen     (ret_fill_gen),
        .ret_stray_end    (ret_stray_end),
        .ret_stray_cpl    (ret_stray_cpl)
    );

    // banks
    rci_bank u_bank0 (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[1:0]),
        .scan_out       (),
        .req_valid      (req_valid[0]),
        .req_op         (req_op[2:0]),
        .req_admit      (req_admit[0]),
        .req_refuse     (req_refuse[0]),
        .req_bucket     (req_bucket[8:0]),
        .req_tag        (req_tag[30:0]),
        .req_mask       (req_mask[15:0]),
        .req_id         (req_id[7:0]),
        .req_entry      (req_entry[4:0]),
        .req_gen        (req_gen[1:0]),
        .req_error      (req_error[0]),
        .req_init_heat  (init_heat),
        .rsp_valid      (rsp_valid[0]),
        .rsp_admit      (rsp_admit[0]),
        .rsp_status     (rsp_status[3:0]),
        .rsp_id         (rsp_id[7:0]),
        .rsp_bucket     (rsp_bucket[8:0]),
        .rsp_way        (rsp_way[1:0]),
        .rsp_heat       (rsp_heat[7:0]),
        .rsp_tag        (rsp_tag[30:0]),
        .rsp_fill       (rsp_fill[0]),
        .rsp_fill_entry (rsp_fill_entry[4:0]),
        .rsp_fill_gen   (rsp_fill_gen[1:0]),
        .rsp_free_fill  (rsp_free_fill[0]),
        .rsp_free_write (rsp_free_write[0]),
        .rsp_stray_end  (rsp_stray_end[0]),
        .rsp_stray_cpl  (rsp_stray_cpl[0]),
        .rsp_ready      (bank_ready[0])
    );

    rci_bank u_bank1 (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[3:2]),
        .scan_out       (),
        .req_valid      (req_valid[1]),
        .req_op         (req_op[5:3]),
        .req_admit      (req_admit[1]),
        .req_refuse     (req_refuse[1]),
        .req_bucket     (req_bucket[17:9]),
        .req_tag        (req_tag[61:31]),
        .req_mask       (req_mask[31:16]),
        .req_id         (req_id[15:8]),
        .req_entry      (req_entry[9:5]),
        .req_gen        (req_gen[3:2]),
        .req_error      (req_error[1]),
        .req_init_heat  (init_heat),
        .rsp_valid      (rsp_valid[1]),
        .rsp_admit      (rsp_admit[1]),
        .rsp_status     (rsp_status[7:4]),
        .rsp_id         (rsp_id[15:8]),
        .rsp_bucket     (rsp_bucket[17:9]),
        .rsp_way        (rsp_way[3:2]),
        .rsp_heat       (rsp_heat[15:8]),
        .rsp_tag        (rsp_tag[61:31]),
        .rsp_fill       (rsp_fill[1]),
        .rsp_fill_entry (rsp_fill_entry[9:5]),
        .rsp_fill_gen   (rsp_fill_gen[3:2]),
        .rsp_free_fill  (rsp_free_fill[1]),
        .rsp_free_write (rsp_free_write[1]),
        .rsp_stray_end  (rsp_stray_end[1]),
        .rsp_stray_cpl  (rsp_stray_cpl[1]),
        .rsp_ready      (bank_ready[1])
    );

    rci_bank u_bank2 (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[5:4]),
        .scan_out       (),
        .req_valid      (req_valid[2]),
        .req_op         (req_op[8:6]),
        .req_admit      (req_admit[2]),
        .req_refuse     (req_refuse[2]),
        .req_bucket     (req_bucket[26:18]),
        .req_tag        (req_tag[92:62]),
        .req_mask       (req_mask[47:32]),
        .req_id         (req_id[23:16]),
        .req_entry      (req_entry[14:10]),
        .req_gen        (req_gen[5:4]),
        .req_error      (req_error[2]),
        .req_init_heat  (init_heat),
        .rsp_valid      (rsp_valid[2]),
        .rsp_admit      (rsp_admit[2]),
        .rsp_status     (rsp_status[11:8]),
        .rsp_id         (rsp_id[23:16]),
        .rsp_bucket     (rsp_bucket[26:18]),
        .rsp_way        (rsp_way[5:4]),
        .rsp_heat       (rsp_heat[23:16]),
        .rsp_tag        (rsp_tag[92:62]),
        .rsp_fill       (rsp_fill[2]),
        .rsp_fill_entry (rsp_fill_entry[14:10]),
        .rsp_fill_gen   (rsp_fill_gen[5:4]),
        .rsp_free_fill  (rsp_free_fill[2]),
        .rsp_free_write (rsp_free_write[2]),
        .rsp_stray_end  (rsp_stray_end[2]),
        .rsp_stray_cpl  (rsp_stray_cpl[2]),
        .rsp_ready      (bank_ready[2])
    );

    rci_bank u_bank3 (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[7:6]),
        .scan_out       (),
        .req_valid      (req_valid[3]),
        .req_op         (req_op[11:9]),
        .req_admit      (req_admit[3]),
        .req_refuse     (req_refuse[3]),
        .req_bucket     (req_bucket[35:27]),
        .req_tag        (req_tag[123:93]),
        .req_mask       (req_mask[63:48]),
        .req_id         (req_id[31:24]),
        .req_entry      (req_entry[19:15]),
        .req_gen        (req_gen[7:6]),
        .req_error      (req_error[3]),
        .req_init_heat  (init_heat),
        .rsp_valid      (rsp_valid[3]),
        .rsp_admit      (rsp_admit[3]),
        .rsp_status     (rsp_status[15:12]),
        .rsp_id         (rsp_id[31:24]),
        .rsp_bucket     (rsp_bucket[35:27]),
        .rsp_way        (rsp_way[7:6]),
        .rsp_heat       (rsp_heat[31:24]),
        .rsp_tag        (rsp_tag[123:93]),
        .rsp_fill       (rsp_fill[3]),
        .rsp_fill_entry (rsp_fill_entry[19:15]),
        .rsp_fill_gen   (rsp_fill_gen[7:6]),
        .rsp_free_fill  (rsp_free_fill[3]),
        .rsp_free_write (rsp_free_write[3]),
        .rsp_stray_end  (rsp_stray_end[3]),
        .rsp_stray_cpl  (rsp_stray_cpl[3]),
        .rsp_ready      (bank_ready[3])
    );

endmodule
