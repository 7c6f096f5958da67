module dnr_input #(
    parameter ENGINES = 12,
    parameter OUT_DEPTH = 20
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [3:0]  slot_cycle,
    input  wire        slot_start,

    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire [47:0] s_axis_tdata,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    input  wire [9:0]  set0_width,
    input  wire [9:0]  set1_width,
    input  wire [8:0]  set0_height,
    input  wire [8:0]  set1_height,

    output wire        frame_req,
    input  wire        frame_grant,
    input  wire        frame_tag,
    output wire        frame_issue,
    input  wire        retire,

    input  wire        out_pop,

    input  wire        mbist_quiesce,
    output reg         core_idle,
    output reg         abandon,

    output reg         ev_short_line,
    output reg         ev_long_line,
    output reg         ev_early_sof,
    output reg         ev_abandon,

    output reg  [25:0] rec_issue,
    output reg  [47:0] issue_data
);

    localparam SLOT_CYCLES = (84 + ENGINES - 1) / ENGINES;

    // slots from the last issued record to the end of the slot record
    localparam DRAIN_SLOTS = 13;

    function integer bits_for;
        input integer value;
        integer v;
        begin
            bits_for = 1;
            v = value;
            while (v > 1) begin
                bits_for = bits_for + 1;
                v = v / 2;
            end
        end
    endfunction

    localparam CREDIT_W = bits_for(OUT_DEPTH);

    localparam integer LAST_CYCLE = SLOT_CYCLES - 1;

    // the issue decision hangs on this flag, so it comes from a flop of its own
    reg slot_last;

    always @(posedge clk) begin
        slot_last <= (slot_cycle == LAST_CYCLE[3:0] - 4'd1);
    end

    // input queue

    wire [49:0] queue [0:3];
    reg [1:0]  queue_wr;
    reg [1:0]  queue_rd;
    reg [2:0]  queue_count;
    reg        tready;

    wire        accept = s_axis_tvalid & s_axis_tready;
    wire [49:0] head = queue[queue_rd];
    wire        head_valid = (queue_count != 3'd0);
    wire [47:0] head_data = head[47:0];
    wire [49:0] next_head;

    // the head's flags are kept in flops of their own, so the issue decision does not wait for the read mux
    reg         head_tuser;
    reg         head_tlast;

    assign s_axis_tready = tready & ~rst;

    // an accepted beat is registered at the port and enters the queue in the next cycle, so the port sees
    // flops only and the entry gates are enabled from inside the unit
    reg        push;
    reg [49:0] beat;

    always @(posedge clk) begin
        if (rst | abandon)
            push <= 1'b0;
        else
            push <= accept;
    end

    always @(posedge clk) begin
        beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : slot
            wire       entry_clock;
            reg [49:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (queue_wr == entry)),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock) begin
                word <= beat;
            end

            assign queue[entry] = word;
        end
    endgenerate

    // frame state

    reg        in_frame;
    reg        pad_line;
    reg        pad_frame;
    reg        dropping;
    reg        long_counted;
    reg        cur_tag;
    reg [9:0]  pos_x;
    reg [8:0]  pos_y;
    reg        pos_xlast;
    reg        pos_ylast;
    reg        pos_blk;
    reg [10:0] debt;
    reg [CREDIT_W-1:0] credit;
    reg [1:0]  frames;
    reg [1:0]  frames_lost;
    reg [3:0]  quiet_slots;

    wire [9:0] cur_width  = cur_tag ? set1_width : set0_width;
    wire [8:0] cur_height = cur_tag ? set1_height : set0_height;

    always @(posedge clk) begin
        pos_xlast <= (pos_x == cur_width - 10'd1);
        pos_ylast <= (pos_y == cur_height - 9'd1);
        pos_blk   <= (pos_x >= 10'd3) & (pos_y >= 9'd3);
    end

    // head handling between issues

    wire drop  = head_valid & ~head_tuser & (~in_frame | dropping);
    wire early = ~mbist_quiesce & in_frame & ~pad_line & ~pad_frame & head_valid & head_tuser;

    // issue decision

    wire cand_start = ~in_frame & head_valid & head_tuser;
    wire cand_pad   = in_frame & (pad_line | pad_frame);
    wire cand_head  = in_frame & ~pad_line & ~pad_frame & ~dropping & head_valid & ~head_tuser;
    wire cand_pix   = cand_start | cand_pad | cand_head;
    wire cand_blk   = pos_blk;

    // the debt only changes in cycle 1 of a slot, so a registered flag is exact at the issue
    reg  debt_pending;
    wire credit_free  = (credit != {CREDIT_W{1'b0}});

    wire hold        = (cand_blk & debt_pending) | (cand_start & ~frame_grant);
    wire take_pix    = cand_pix & ~hold;
    wire output_slot = (take_pix & cand_blk) | debt_pending;
    wire go          = slot_last & ~mbist_quiesce & (~output_slot | credit_free);
    wire issue_pix   = go & take_pix;
    wire issue_blk   = issue_pix & cand_blk;
    wire issue_drain = go & debt_pending;
    wire issue_pop   = issue_pix & (cand_start | cand_head);

    wire row_end   = issue_blk & pos_xlast;
    wire frame_end = row_end & pos_ylast;
    wire pixel_tag = cand_start ? frame_tag : cur_tag;

    assign frame_req   = cand_start;
    assign frame_issue = issue_pix & cand_start;

    always @(posedge clk) begin
        if (rst) begin
            rec_issue[6:0] <= 7'd0;
        end else if (slot_last) begin
            rec_issue[0] <= issue_pix;
            rec_issue[1] <= issue_blk;
            rec_issue[2] <= issue_drain;
            rec_issue[3] <= pixel_tag;
            rec_issue[4] <= row_end;
            rec_issue[5] <= frame_end;
            rec_issue[6] <= frame_issue;
        end
    end

    always @(posedge clk) begin
        if (slot_last) begin
            rec_issue[16:7]  <= pos_x;
            rec_issue[25:17] <= pos_y;
        end
    end

    // padding repeats the last issued pixel, so the data register only loads on a pop
    wire data_clock;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (issue_pop),
        .test_enable (scan_en),
        .gclk        (data_clock)
    );

    always @(posedge data_clock) begin
        issue_data <= head_data;
    end

    // queue pointers and ready

    wire       pop = issue_pop | drop;
    wire [2:0] count_next = queue_count + {2'b00, push} - {2'b00, pop};

    wire [1:0]  rd_next = queue_rd + {1'b0, pop};
    assign next_head = queue[queue_rd + 2'd1];

    // both outcomes of the pop are ready before the issue decision picks one
    wire [1:0] flags_kept   = (queue_count == 3'd0) ? beat[49:48] : {head_tlast, head_tuser};
    wire [1:0] flags_popped = (queue_count == 3'd1) ? beat[49:48] : next_head[49:48];

    always @(posedge clk) begin
        {head_tlast, head_tuser} <= pop ? flags_popped : flags_kept;
    end

    reg pad_line_next;
    reg pad_frame_next;

    always @(*) begin
        pad_line_next = pad_line;
        pad_frame_next = pad_frame;
        if (early)
            pad_frame_next = 1'b1;
        if (issue_pix) begin
            if (issue_pop & head_tlast & ~pos_xlast)
                pad_line_next = 1'b1;
            if (pos_xlast) begin
                pad_line_next = 1'b0;
                if (pos_ylast)
                    pad_frame_next = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst | abandon) begin
            queue_wr <= 2'd0;
            queue_rd <= 2'd0;
            queue_count <= 3'd0;
            tready <= 1'b0;
        end else begin
            if (push)
                queue_wr <= queue_wr + 2'd1;
            queue_rd <= rd_next;
            queue_count <= count_next;
            // the queue keeps room for the beat in the port register and for one more
            tready <= ~mbist_quiesce & ~pad_line & ~pad_frame & ~early &
                      (queue_count + {2'b00, push} + {2'b00, accept} < 3'd4);
        end
    end

    // frame position and line state

    always @(posedge clk) begin
        if (rst | abandon) begin
            in_frame <= 1'b0;
            pad_line <= 1'b0;
            pad_frame <= 1'b0;
            dropping <= 1'b0;
            long_counted <= 1'b0;
            pos_x <= 10'd0;
            pos_y <= 9'd0;
        end else begin
            pad_line <= pad_line_next;
            pad_frame <= pad_frame_next;

            if (drop & dropping) begin
                long_counted <= 1'b1;
                if (head_tlast)
                    dropping <= 1'b0;
            end
            if (head_valid & head_tuser)
                dropping <= 1'b0;

            if (issue_pix) begin
                // beats after the last pixel of a frame are outside it, not a long line
                if (issue_pop & ~head_tlast & pos_xlast & ~pos_ylast) begin
                    dropping <= 1'b1;
                    long_counted <= 1'b0;
                end
                if (cand_start)
                    in_frame <= 1'b1;
                if (pos_xlast) begin
                    pos_x <= 10'd0;
                    if (pos_ylast) begin
                        pos_y <= 9'd0;
                        in_frame <= 1'b0;
                    end else begin
                        pos_y <= pos_y + 9'd1;
                    end
                end else begin
                    pos_x <= pos_x + 10'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            cur_tag <= 1'b0;
        else if (frame_issue)
            cur_tag <= frame_tag;
    end

    // drain debt and output credit, booked in the first cycle of the issued slot

    wire        rec_blk       = rec_issue[1];
    wire        rec_drain     = rec_issue[2];
    wire        rec_row_end   = rec_issue[4];
    wire        rec_frame_end = rec_issue[5];
    wire [9:0]  rec_width     = rec_issue[3] ? set1_width : set0_width;
    wire [10:0] flush_items   = {rec_width, 1'b0} + {1'b0, rec_width};

    // the items a row end queues are counted in cycle 0 and booked in cycle 1, well ahead of the next issue
    reg  [10:0] queued_items;
    reg         debt_cycle;

    always @(posedge clk) begin
        queued_items <= 11'd3 + (rec_frame_end ? flush_items : 11'd0);
    end

    always @(posedge clk) begin
        if (rst)
            debt_cycle <= 1'b0;
        else
            debt_cycle <= slot_start;
    end

    always @(posedge clk) begin
        debt_pending <= (debt != 11'd0);
    end

    always @(posedge clk) begin
        if (rst | abandon)
            debt <= 11'd0;
        else if (debt_cycle & rec_row_end)
            debt <= debt + queued_items;
        else if (debt_cycle & rec_drain)
            debt <= debt - 11'd1;
    end

    wire taken = slot_start & (rec_blk | rec_drain);

    always @(posedge clk) begin
        if (rst)
            credit <= OUT_DEPTH[CREDIT_W-1:0];
        else if (out_pop & ~taken)
            credit <= credit + 1'b1;
        else if (taken & ~out_pop)
            credit <= credit - 1'b1;
    end

    // mbist quiesce and abandon

    wire credit_full = (credit == OUT_DEPTH[CREDIT_W-1:0]);
    wire quiet = (quiet_slots == DRAIN_SLOTS[3:0]);

    always @(posedge clk) begin
        if (rst | ~mbist_quiesce)
            quiet_slots <= 4'd0;
        else if (slot_last & ~quiet)
            quiet_slots <= quiet_slots + 4'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            core_idle <= 1'b0;
            abandon <= 1'b0;
        end else begin
            core_idle <= mbist_quiesce & quiet & credit_full;
            abandon <= mbist_quiesce & ~core_idle & quiet & credit_full;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            frames <= 2'd0;
            frames_lost <= 2'd0;
            ev_abandon <= 1'b0;
        end else begin
            if (abandon) begin
                frames <= 2'd0;
                frames_lost <= frames;
            end else begin
                frames <= frames + {1'b0, frame_issue} - {1'b0, retire};
                if (frames_lost != 2'd0)
                    frames_lost <= frames_lost - 2'd1;
            end
            ev_abandon <= (frames_lost != 2'd0);
        end
    end

    // events

    always @(posedge clk) begin
        if (rst) begin
            ev_short_line <= 1'b0;
            ev_long_line <= 1'b0;
            ev_early_sof <= 1'b0;
        end else begin
            ev_short_line <= issue_pop & head_tlast & ~pos_xlast;
            ev_long_line <= drop & dropping & ~long_counted;
            ev_early_sof <= early;
        end
    end

endmodule
