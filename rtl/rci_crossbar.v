module rci_crossbar #(
    parameter IFW_DEPTH = 32,
    parameter TABLE_BITS = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         fill_en,

    input  wire [3:0]   host_push,
    input  wire [53:0]  host_data,
    output wire [3:0]   host_full,

    input  wire [3:0]   event_valid,
    input  wire [227:0] event_head,
    input  wire [143:0] event_buckets,
    input  wire [15:0]  event_occupied,
    input  wire         spill_valid,
    input  wire [1:0]   spill_bank,
    input  wire [8:0]   spill_bucket,
    output wire [3:0]   event_pop,

    input  wire [3:0]   completion_valid,
    input  wire [31:0]  completion_head,
    output wire [3:0]   completion_pop,

    input  wire         adm_valid,
    input  wire [41:0]  adm_hash,
    output wire         adm_ready,

    input  wire [3:0]   age_valid,
    input  wire [35:0]  age_bucket,
    output wire [3:0]   age_grant,

    input  wire         credit_return,
    output wire [3:0]   untracked_any,

    output wire [3:0]   req_valid,
    output wire [11:0]  req_op,
    output wire [3:0]   req_admit,
    output wire [3:0]   req_refuse,
    output wire [35:0]  req_bucket,
    output wire [123:0] req_tag,
    output wire [63:0]  req_mask,
    output wire [31:0]  req_id,
    output wire [19:0]  req_entry,
    output wire [7:0]   req_gen,
    output wire [3:0]   req_error,

    input  wire [3:0]   rsp_valid,
    input  wire [3:0]   rsp_admit,
    input  wire [15:0]  rsp_status,
    input  wire [31:0]  rsp_id,
    input  wire [35:0]  rsp_bucket,
    input  wire [7:0]   rsp_way,
    input  wire [31:0]  rsp_heat,
    input  wire [123:0] rsp_tag,
    input  wire [3:0]   rsp_fill,
    input  wire [19:0]  rsp_fill_entry,
    input  wire [7:0]   rsp_fill_gen,
    input  wire [3:0]   rsp_free_fill,
    input  wire [3:0]   rsp_free_write,
    input  wire [3:0]   rsp_stray_end,
    input  wire [3:0]   rsp_stray_cpl,

    output wire [3:0]   ret_valid,
    output wire [3:0]   ret_admit,
    output wire [15:0]  ret_status,
    output wire [31:0]  ret_id,
    output wire [35:0]  ret_bucket,
    output wire [7:0]   ret_way,
    output wire [31:0]  ret_heat,
    output wire [123:0] ret_tag,
    output wire [3:0]   ret_fill,
    output wire [19:0]  ret_fill_entry,
    output wire [7:0]   ret_fill_gen,
    output wire [3:0]   ret_stray_end,
    output wire [3:0]   ret_stray_cpl
);

    reg [3:0] credits;
    reg [2:0] reserved_last;

    wire [3:0] admit_grant;
    wire [3:0] admit_reserve;
    wire [3:0] host_credit_request;
    wire [3:0] host_credit;
    wire [23:0] bank_credit_history;
    wire [3:0] bank_credit_return;

    // admission slot
    // the slot refills only when empty, which keeps the admission queue read
    // off the arbiter paths.
    reg        slot_valid;
    reg [41:0] slot_hash;

    wire [1:0] slot_bank = slot_hash[1:0];
    wire       slot_load = adm_valid & ~slot_valid;

    assign adm_ready = ~slot_valid;

    wire slot_clk;

    rci_clock_gate u_gate_slot (
        .clk       (clk),
        .enable    (slot_load),
        .scan_mode (scan_mode),
        .gated_clk (slot_clk)
    );

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_hash <= 42'd0;
        end else begin
            slot_hash <= adm_hash;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= slot_load | (slot_valid & ~(|admit_grant));
        end
    end

    // credits taken in one cycle are subtracted at the start of the next, so
    // the late grants only feed a small count.
    wire [3:0] available = credits - {1'b0, reserved_last};
    wire [4:0] more_than = {available > 4'd4, available > 4'd3, available > 4'd2, available > 4'd1, available != 4'd0};

    // admission insert first, then host inserts in bank order
    wire       admit_takes = |admit_reserve;
    wire [2:0] claimed0 = {2'd0, admit_takes};
    wire [2:0] claimed1 = claimed0 + {2'd0, host_credit_request[0]};
    wire [2:0] claimed2 = claimed1 + {2'd0, host_credit_request[1]};
    wire [2:0] claimed3 = claimed2 + {2'd0, host_credit_request[2]};

    assign host_credit[0] = more_than[claimed0];
    assign host_credit[1] = more_than[claimed1];
    assign host_credit[2] = more_than[claimed2];
    assign host_credit[3] = more_than[claimed3];

    // credits reserved 1 to 6 cycles ago, whose outcomes are still to come
    wire [5:0] credit_in_flight = bank_credit_history[5:0] | bank_credit_history[11:6] | bank_credit_history[17:12] | bank_credit_history[23:18];

    wire [3:0] host_reserved = host_credit_request & host_credit;
    wire [2:0] reserved_total = {2'd0, admit_takes} + {2'd0, host_reserved[0]} + {2'd0, host_reserved[1]} + {2'd0, host_reserved[2]} + {2'd0, host_reserved[3]};
    wire [2:0] returned_total = {2'd0, credit_return} + {2'd0, bank_credit_return[0]} + {2'd0, bank_credit_return[1]} + {2'd0, bank_credit_return[2]} + {2'd0, bank_credit_return[3]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 4'd8;
            reserved_last <= 3'd0;
        end else begin
            credits <= available + {1'b0, returned_total};
            reserved_last <= reserved_total;
        end
    end

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_bank
            rci_crossbar_bank #(
                .IFW_DEPTH  (IFW_DEPTH),
                .TABLE_BITS (TABLE_BITS)
            ) u_port (
                .clk                 (clk),
                .rst_n               (rst_n),
                .scan_mode           (scan_mode),
                .fill_en             (fill_en),
                .host_push           (host_push[n]),
                .host_data           (host_data),
                .host_full           (host_full[n]),
                .event_valid         (event_valid[n]),
                .event_head          (event_head[57*n +: 57]),
                .event_buckets       (event_buckets[36*n +: 36]),
                .event_occupied      (event_occupied[4*n +: 4]),
                .spill_here          (spill_valid & (spill_bank == n)),
                .spill_bucket        (spill_bucket),
                .event_pop           (event_pop[n]),
                .completion_valid    (completion_valid[n]),
                .completion_head     (completion_head[8*n +: 8]),
                .completion_pop      (completion_pop[n]),
                .admit_valid         (slot_valid & (slot_bank == n)),
                .admit_key           (slot_hash[41:2]),
                .admit_credit        (more_than[0]),
                .admit_grant         (admit_grant[n]),
                .admit_reserve       (admit_reserve[n]),
                .age_valid           (age_valid[n]),
                .age_bucket          (age_bucket[9*n +: 9]),
                .age_grant           (age_grant[n]),
                .host_credit_request (host_credit_request[n]),
                .host_credit         (host_credit[n]),
                .credit_claimed      (more_than[0]),
                .credit_in_flight    (credit_in_flight),
                .credit_return       (bank_credit_return[n]),
                .credit_history      (bank_credit_history[6*n +: 6]),
                .untracked_any       (untracked_any[n]),
                .req_valid           (req_valid[n]),
                .req_op              (req_op[3*n +: 3]),
                .req_admit           (req_admit[n]),
                .req_refuse          (req_refuse[n]),
                .req_bucket          (req_bucket[9*n +: 9]),
                .req_tag             (req_tag[31*n +: 31]),
                .req_mask            (req_mask[16*n +: 16]),
                .req_id              (req_id[8*n +: 8]),
                .req_entry           (req_entry[5*n +: 5]),
                .req_gen             (req_gen[2*n +: 2]),
                .req_error           (req_error[n]),
                .rsp_valid           (rsp_valid[n]),
                .rsp_admit           (rsp_admit[n]),
                .rsp_status          (rsp_status[4*n +: 4]),
                .rsp_id              (rsp_id[8*n +: 8]),
                .rsp_bucket          (rsp_bucket[9*n +: 9]),
                .rsp_way             (rsp_way[2*n +: 2]),
                .rsp_heat            (rsp_heat[8*n +: 8]),
                .rsp_tag             (rsp_tag[31*n +: 31]),
                .rsp_fill            (rsp_fill[n]),
                .rsp_fill_entry      (rsp_fill_entry[5*n +: 5]),
                .rsp_fill_gen        (rsp_fill_gen[2*n +: 2]),
                .rsp_free_fill       (rsp_free_fill[n]),
                .rsp_free_write      (rsp_free_write[n]),
                .rsp_stray_end       (rsp_stray_end[n]),
                .rsp_stray_cpl       (rsp_stray_cpl[n]),
                .ret_valid           (ret_valid[n]),
                .ret_admit           (ret_admit[n]),
                .ret_status          (ret_status[4*n +: 4]),
                .ret_id              (ret_id[8*n +: 8]),
                .ret_bucket          (ret_bucket[9*n +: 9]),
                .ret_way             (ret_way[2*n +: 2]),
                .ret_heat            (ret_heat[8*n +: 8]),
                .ret_tag             (ret_tag[31*n +: 31]),
                .ret_fill            (ret_fill[n]),
                .ret_fill_entry      (ret_fill_entry[5*n +: 5]),
                .ret_fill_gen        (ret_fill_gen[2*n +: 2]),
                .ret_stray_end       (ret_stray_end[n]),
                .ret_stray_cpl       (ret_stray_cpl[n])
            );
        end
    endgenerate

endmodule
