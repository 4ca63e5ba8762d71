// Fragment insertion controller
module insert_ctrl #(
    parameter SAMPLES_PER_CYCLE = 16,
    parameter CREDITS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         fifo_valid,
    input  wire [127:0] fifo_data,
    output wire         fifo_pop,
    input  wire         fifo_next_valid,
    input  wire [7:0]   fifo_next_pixel,
    input  wire         fifo_next_first,

    output wire         pool_read,
    output wire         pool_write0,
    output wire         pool_write1,
    output wire [8:0]   pool_address,
    output wire [63:0]  pool_write_data0,
    output wire [63:0]  pool_write_data1,
    input  wire [63:0]  pool_read_data0,
    input  wire [63:0]  pool_read_data1,

    output wire         head_read,
    output wire         head_write,
    output wire [7:0]   head_address,
    output wire [15:0]  head_write_data,
    input  wire [15:0]  head_read_data,

    output reg          resolve_start,
    output wire [12:0]  tile_tag,
    input  wire         resolve_done,
    input  wire         resolve_idle,
    input  wire         resolve_walk_valid,
    input  wire [7:0]   resolve_walk_pixel,
    output wire         resolve_walk_ready,
    output wire         resolve_walk_slot,
    output reg  [255:0] listed,
    output wire         token_valid,
    output wire [7:0]   token_pixel,
    output wire         token_end,
    output wire         token_usable,
    output wire [15:0]  token_mask,
    output wire [23:0]  token_color,

    output reg  [6:0]   own_events
);

    localparam CONTEXTS = 6;
    localparam integer LAST_CONTEXT = CONTEXTS - 1;
    localparam PENDING = 16;
    localparam QUEUE_DEPTH = 10;
    localparam COMMAND_BITS = 140;

    localparam [2:0] MODE_INIT = 3'd0;
    localparam [2:0] MODE_CREDIT = 3'd1;
    localparam [2:0] MODE_RUN = 3'd2;
    localparam [2:0] MODE_DRAIN = 3'd3;
    localparam [2:0] MODE_RESOLVE = 3'd4;

    localparam [1:0] SLOT_IDLE = 2'd0;
    localparam [1:0] SLOT_HEAD = 2'd1;
    localparam [1:0] SLOT_WALK = 2'd2;
    localparam [1:0] SLOT_HELD = 2'd3;

    genvar i;

    // Sequencing state

    reg [2:0]  mode;
    reg [7:0]  init_count;
    reg [5:0]  credits_left;
    reg        tile_open;
    reg        closing;
    reg        phase;

    // Fragment fields at the FIFO head
    wire [7:0]  frag_pixel = fifo_data[7:0];
    wire [12:0] frag_tag = fifo_data[20:8];
    wire        frag_first = fifo_data[121];
    wire        frag_last = fifo_data[122];

    // Walk slots

    reg [3:0]  slot_state;
    reg [1:0]  slot_resolve;
    wire [5:0]  slot_context;
    wire [15:0] slot_pixel;
    reg [17:0] slot_address;
    reg [7:0]  slot_count;

    wire       owner = phase;
    wire [1:0] owner_state = slot_state[owner*2 +: 2];
    wire       owner_resolve = slot_resolve[owner];
    wire [2:0] owner_context = slot_context[owner*3 +: 3];
    wire [7:0] owner_pixel = slot_pixel[owner*8 +: 8];
    wire [8:0] owner_address = slot_address[owner*9 +: 9];
    wire [3:0] owner_count = slot_count[owner*4 +: 4];

    wire in_idle = owner_state == SLOT_IDLE;
    wire in_head = owner_state == SLOT_HEAD;
    wire in_walk = owner_state == SLOT_WALK;
    wire in_held = owner_state == SLOT_HELD;

    // Decode the captured head and pool words
    wire [10:0] head_data;
    wire        head_corrected;
    wire        head_uncorrectable;
    wire [56:0] word0;
    wire        word0_corrected;
    wire        word0_uncorrectable;
    wire [56:0] word1;
    wire        word1_corrected;
    wire        word1_uncorrectable;

    secded_dec #(.DATA_BITS(11)) head_decoder (
        .code          (head_read_data),
        .data          (head_data),
        .corrected     (head_corrected),
        .uncorrectable (head_uncorrectable)
    );

    secded_dec #(.DATA_BITS(57)) word0_decoder (
        .code          (pool_read_data0),
        .data          (word0),
        .corrected     (word0_corrected),
        .uncorrectable (word0_uncorrectable)
    );

    secded_dec #(.DATA_BITS(57)) word1_decoder (
        .code          (pool_read_data1),
        .data          (word1),
        .corrected     (word1_corrected),
        .uncorrectable (word1_uncorrectable)
    );

    wire       head_present = head_data[9] && !head_uncorrectable;
    wire [8:0] head_pointer = head_data[8:0];
    wire [8:0] next_pointer = word0[56:48];
    wire       reached_tail = (next_pointer == owner_address) || (owner_count == 4'd8);

    // Let the owner slot take new work in the cycle its walk ends
    wire owner_free = in_idle || (in_head && !head_present) || (in_walk && (word0_uncorrectable || reached_tail));

    // Read resolve heads ahead, so a slot goes from one list's tail straight to the next list
    reg [1:0]  prefetch_valid;
    reg [1:0]  prefetch_pending;
    reg [1:0]  prefetch_present;
    wire [17:0] prefetch_pointer;
    wire [15:0] prefetch_pixel;
    wire       in_resolve = mode == MODE_RESOLVE;
    wire       owner_prefetch_valid = prefetch_valid[owner];
    wire       owner_prefetch_present = prefetch_present[owner];
    wire [8:0] owner_prefetch_pointer = prefetch_pointer[owner*9 +: 9];
    wire [7:0] owner_prefetch_pixel = prefetch_pixel[owner*8 +: 8];
    wire       prefetch_capture = in_resolve && prefetch_pending[owner];
    wire       prefetch_walk = in_resolve && owner_free && owner_prefetch_valid && owner_prefetch_present;

    // Start a free slot on a head as it is captured, so one-entry lists need no extra slot turn
    wire       prefetch_direct = prefetch_capture && owner_free && head_present;
    wire       prefetch_empty = in_resolve && in_idle && owner_prefetch_valid && !owner_prefetch_present;
    wire       prefetch_consume = prefetch_walk || prefetch_empty;

    // Hold insertion walks while the write queue lacks room for their write-backs
    reg  [3:0] queue_count;
    reg  [3:0] inflight;
    wire [4:0] queue_used = {1'b0, queue_count} + {1'b0, inflight};
    wire       queue_tight = queue_used > (QUEUE_DEPTH - 2);
    wire       hold = !owner_resolve && queue_tight;


    // Contexts, pending pixels and the write queue

    reg [CONTEXTS-1:0] context_busy;
    reg [CONTEXTS-1:0] context_fresh;
    reg [CONTEXTS-1:0] context_bad;
    reg [2:0]          context_tail;
    reg [2:0]          finish_pointer;
    reg [CONTEXTS-1:0] finish_done;

    reg [PENDING-1:0]  pending_valid;
    wire [PENDING*8-1:0] pending_pixel;
    reg [3:0]          pending_tail;
    reg [3:0]          pending_head;

    wire                    queue_valid;
    wire [COMMAND_BITS-1:0] queue_data;
    wire                    queue_pop;
    wire                    queue_push;
    wire [COMMAND_BITS-1:0] queue_push_data;
    wire                    queue_overflow;

    frag_fifo #(.DEPTH(QUEUE_DEPTH), .WIDTH(COMMAND_BITS)) command_queue (
        .clk      (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .wr_valid  (queue_push),
        .wr_data  (queue_push_data),
        .rd_valid (queue_valid),
        .rd_data  (queue_data),
        .rd_pop   (queue_pop),
        .overflow (queue_overflow)
    );

    // Command fields
    wire        command_release = queue_data[139];
    wire        command_head_write = queue_data[138];
    wire [7:0]  command_head_pixel = queue_data[137:130];
    wire [9:0]  command_head_value = queue_data[129:120];
    wire        command_write0 = queue_data[119];
    wire        command_write1 = queue_data[118];
    wire [8:0]  command_address = queue_data[117:109];
    wire [56:0] command_word0 = queue_data[108:52];
    wire [51:0] command_word1 = queue_data[51:0];

    wire running = (mode == MODE_RUN) || (mode == MODE_DRAIN);
    wire command_pool = command_write0 || command_write1;

    // Find the fragment's pixel among pending insertions
    reg pixel_pending;
    integer p;
    always @(*) begin
        pixel_pending = 1'b0;
        for (p = 0; p < PENDING; p = p + 1) begin
            if (pending_valid[p] && (pending_pixel[p*8 +: 8] == frag_pixel)) begin
                pixel_pending = 1'b1;
            end
        end
    end

    // Find the next fragment's pixel among pending insertions
    reg next_pending;
    always @(*) begin
        next_pending = 1'b0;
        for (p = 0; p < PENDING; p = p + 1) begin
            if (pending_valid[p] && (pending_pixel[p*8 +: 8] == fifo_next_pixel)) begin
                next_pending = 1'b1;
            end
        end
    end

    // Issue

    // A pixel without a list needs no head read and no walk slot
    wire frag_listed = listed[frag_pixel];

    wire in_run = mode == MODE_RUN;
    wire frag_drop = in_run && fifo_valid && !frag_first && !tile_open;
    wire frag_ends_tile = in_run && fifo_valid && frag_first && tile_open;
    wire frag_ready = in_run && fifo_valid && !frag_drop && !frag_ends_tile && !closing && !pixel_pending;

    // Read the head of a waiting fragment ahead of issue, so its walk can start with a pool read
    reg  [1:0] early_age;
    wire       early_report = early_age == 2'd2;
    wire       early_ready = early_age[1];

    // Issue a listed fragment with its head read ahead, or with the head read in the issue cycle
    wire walk_room;
    wire issue_common = frag_ready && !context_busy[context_tail] && !pending_valid[pending_tail];
    wire issue_early = issue_common && frag_listed && early_ready && head_present && owner_free && walk_room;
    wire issue_late = issue_common && frag_listed && (early_age == 2'd0) && owner_free && walk_room;
    wire issue_walk = issue_early || issue_late;
    wire issue_fresh = issue_common && (!frag_listed || (early_ready && !head_present));
    wire issue = issue_walk || issue_fresh;
    wire early_read = frag_ready && frag_listed && (early_age == 2'd0) && !issue_late;
    assign fifo_pop = issue || frag_drop;

    // Start a walk below 16 samples a cycle only while the other slot is idle. Each entry then
    // spends two cycles in each depth stage, and one walk gives a token every second cycle at most.
    generate
        if (SAMPLES_PER_CYCLE < 16) begin : single_walk
            wire [1:0] other_state = owner ? slot_state[1:0] : slot_state[3:2];
            assign walk_room = other_state == SLOT_IDLE;
        end else begin : dual_walk
            assign walk_room = 1'b1;
        end
    endgenerate

    // Read the next fragment's head in the cycle its predecessor issues. No insertion issued before
    // it can write that head, because its pixel is neither pending nor the issuing fragment's.
    wire queue_head_use;
    wire ahead_read = issue && !issue_late && !queue_head_use && !frag_last && fifo_next_valid && !fifo_next_first
                      && listed[fifo_next_pixel] && !next_pending && (fifo_next_pixel != frag_pixel);

    // Give walk reads the pool port ahead of write-backs
    wire walk_continue = !hold && ((in_head && head_present) || (in_walk && !word0_uncorrectable && !reached_tail) || in_held);
    wire walk_start = issue_early && !hold;
    wire walk_read = walk_continue || walk_start || prefetch_walk || prefetch_direct;
    wire [8:0] walk_address = prefetch_walk ? owner_prefetch_pointer :
                              ((issue_early || prefetch_direct || in_head) ? head_pointer : (in_held ? owner_address : next_pointer));

    // Let head reads of issue go ahead of command head writes
    assign queue_pop = running && queue_valid && !(command_pool && walk_read) && !(command_head_write && (early_read || issue_late));
    assign queue_head_use = queue_pop && command_head_write;

    // Keep one head read in flight per slot, and a captured head when the slot is still busy
    wire prefetch_room = prefetch_pending[owner] ? prefetch_direct : (!owner_prefetch_valid || prefetch_consume);
    wire resolve_issue = in_resolve && resolve_walk_valid && (resolve_walk_pixel[0] == owner) && prefetch_room;
    assign resolve_walk_ready = resolve_issue;
    assign resolve_walk_slot = owner;

    // SRAM ports

    wire [63:0] encoded_word0;
    wire [63:0] encoded_word1;
    wire [15:0] encoded_head;

    secded_enc #(.DATA_BITS(57)) word0_encoder (
        .data (command_word0),
        .code (encoded_word0)
    );

    secded_enc #(.DATA_BITS(57)) word1_encoder (
        .data ({5'd0, command_word1}),
        .code (encoded_word1)
    );

    secded_enc #(.DATA_BITS(11)) head_encoder (
        .data ({1'b0, command_head_value}),
        .code (encoded_head)
    );

    wire command_pool_pop = queue_pop && command_pool;
    assign pool_read = walk_read;
    assign pool_write0 = command_pool_pop && command_write0;
    assign pool_write1 = command_pool_pop && command_write1;
    assign pool_address = walk_read ? walk_address : command_address;
    assign pool_write_data0 = encoded_word0;
    assign pool_write_data1 = encoded_word1;

    // Share the head port between resolve, commands and issue
    assign head_read = early_read || issue_late || ahead_read || resolve_issue;
    assign head_write = queue_head_use;
    assign head_address = queue_head_use ? command_head_pixel :
                          (resolve_issue ? resolve_walk_pixel : (ahead_read ? fifo_next_pixel : frag_pixel));
    assign head_write_data = encoded_head;

    // Context store

    // Store the newcomer's fields at issue
    wire [107:0] context_in = {fifo_data[7:0], fifo_data[120:109], fifo_data[108:85], fifo_data[84:73],
                               fifo_data[72:61], fifo_data[60:37], fifo_data[36:21]};
    wire [CONTEXTS*108-1:0] context_store;

    generate
        for (i = 0; i < CONTEXTS; i = i + 1) begin : context_entry
            gated_register #(.WIDTH(108)) fields (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (issue && (context_tail == i)),
                .d         (context_in),
                .q         (context_store[i*108 +: 108])
            );
        end
    endgenerate

    // Token stage one, from the hop cycle

    reg        t1_valid;
    reg        t1_slot;
    reg        t1_resolve;
    reg [2:0]  t1_context;
    reg [7:0]  t1_pixel;
    reg        t1_start;
    reg        t1_end;
    reg        t1_entry;
    reg        t1_cut;
    reg [8:0]  t1_address;
    reg [56:0] t1_word0;
    reg [51:0] t1_word1;
    reg        t1_word1_bad;
    reg        t1_head_present;
    reg        t1_head_bad;

    wire emit_start = prefetch_empty;
    wire emit_entry = in_walk;
    reg  [1:0] slot_first;
    wire owner_first = slot_first[owner];

    wire t1_load = emit_start || emit_entry;
    wire t1_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
        end else begin
            t1_valid <= t1_load;
        end
    end

    // Load the fields only with a token
    clock_gate t1_gate (
        .clk       (clk),
        .enable    (t1_load),
        .test_mode (test_mode),
        .gclk      (t1_clock)
    );

    always @(posedge t1_clock) begin
        t1_slot <= owner;
        t1_resolve <= owner_resolve || prefetch_empty;
        t1_context <= owner_context;
        t1_pixel <= prefetch_empty ? owner_prefetch_pixel : owner_pixel;
        t1_start <= emit_entry && owner_first;
        t1_end <= prefetch_empty || word0_uncorrectable || reached_tail;
        t1_entry <= emit_entry && !word0_uncorrectable;
        t1_cut <= emit_entry && word0_uncorrectable;
        t1_address <= owner_address;
        t1_word0 <= word0;
        t1_word1 <= word1[51:0];
        t1_word1_bad <= word1_uncorrectable;
        t1_head_present <= 1'b1;
        t1_head_bad <= 1'b0;
    end

    // Hand resolve walks to the resolve unit
    assign token_valid = t1_valid && t1_resolve;
    assign token_pixel = t1_pixel;
    assign token_end = t1_end;
    assign token_usable = t1_entry && !t1_word1_bad;
    assign token_mask = t1_word1[15:0];
    assign token_color = t1_word1[39:16];

    // Token stage two, sample depths

    // Evaluate each entry's sample depths
    localparam DEPTH_BITS = 16 * 24;
    wire [23:0]  evaluate_depth = t1_word0[23:0];
    wire [11:0]  evaluate_slope_x = t1_word0[35:24];
    wire [11:0]  evaluate_slope_y = t1_word0[47:36];
    wire         entry_group;
    wire [SAMPLES_PER_CYCLE*24-1:0] evaluated_depth;
    wire [SAMPLES_PER_CYCLE*24-1:0] newcomer_depth;
    wire [2*DEPTH_BITS-1:0] newcomer_store;
    wire [SAMPLES_PER_CYCLE-1:0] newcomer_nearer;

    reg        t2_valid;
    reg        t2_slot;
    reg [2:0]  t2_context;
    reg        t2_start;
    reg        t2_end;
    reg        t2_entry;
    reg        t2_cut;
    reg [8:0]  t2_address;
    reg [56:0] t2_word0;
    reg [51:0] t2_word1;
    reg        t2_word1_bad;
    reg        t2_head_present;
    reg        t2_head_bad;
    wire [SAMPLES_PER_CYCLE*24-1:0] t2_depth;

    wire [DEPTH_BITS-1:0] newcomer_slot_depths = newcomer_store[t2_slot*DEPTH_BITS +: DEPTH_BITS];

    // Evaluate the newcomer's sample depths in its slot's next turn after issue. Writing them any earlier
    // would change the depths that the slot's previous walk still tests in this stage.
    reg  [1:0] evaluate_delay;
    wire [47:0] evaluate_issued;
    wire [47:0] evaluate_fields;
    wire        newcomer_group;
    wire [SAMPLES_PER_CYCLE*24-1:0] newcomer_evaluated;

    // Carry depth and slopes from issue to the evaluation in two registers, one for each slot turn
    gated_register #(.WIDTH(48)) evaluate_first (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (issue_walk),
        .d         (fifo_data[84:37]),
        .q         (evaluate_issued)
    );

    gated_register #(.WIDTH(48)) evaluate_second (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (evaluate_delay[0]),
        .d         (evaluate_issued),
        .q         (evaluate_fields)
    );

    wire [SAMPLES_PER_CYCLE-1:0] newcomer_unused;

    depth_test #(.SAMPLES_PER_CYCLE(SAMPLES_PER_CYCLE)) newcomer_test (
        .group_select    (newcomer_group),
        .depth           (evaluate_fields[23:0]),
        .slope_x         (evaluate_fields[35:24]),
        .slope_y         (evaluate_fields[47:36]),
        .sample_depth    (newcomer_evaluated),
        .newcomer_depth  ({SAMPLES_PER_CYCLE*24{1'b0}}),
        .existing_depth  ({SAMPLES_PER_CYCLE*24{1'b0}}),
        .newcomer_nearer (newcomer_unused)
    );

    depth_test #(.SAMPLES_PER_CYCLE(SAMPLES_PER_CYCLE)) sample_test (
        .group_select    (entry_group),
        .depth           (evaluate_depth),
        .slope_x         (evaluate_slope_x),
        .slope_y         (evaluate_slope_y),
        .sample_depth    (evaluated_depth),
        .newcomer_depth  (newcomer_depth),
        .existing_depth  (t2_depth),
        .newcomer_nearer (newcomer_nearer)
    );

    wire        t2_load = t1_valid && !t1_resolve;
    wire        depth_load;
    wire        t3_load;
    wire [15:0] nearer_all;
    wire        split_busy;

    // Test all 16 samples of an entry in one cycle, or in two groups below 16 samples a cycle
    generate
        if (SAMPLES_PER_CYCLE < 16) begin : split_test
            localparam LOW_BITS = SAMPLES_PER_CYCLE * 24;
            localparam HIGH_BITS = DEPTH_BITS - LOW_BITS;
            localparam HIGH_SAMPLES = 16 - SAMPLES_PER_CYCLE;
            reg t1_second;
            reg t2_second;
            reg evaluate_late;
            wire [SAMPLES_PER_CYCLE-1:0] nearer_low;

            // Test the second group one cycle after the first. Stage one and the newcomer's depth and
            // slopes hold in that cycle, because a single walk gives no token then.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    t1_second <= 1'b0;
                    t2_second <= 1'b0;
                    evaluate_late <= 1'b0;
                end else begin
                    t1_second <= t2_load;
                    t2_second <= t1_second;
                    evaluate_late <= evaluate_delay[1];
                end
            end

            assign entry_group = t1_second;
            assign newcomer_group = evaluate_late;
            assign depth_load = t2_load || t1_second;
            assign t3_load = t2_second;
            assign split_busy = t2_second;

            // Store the newcomer's first group as its low samples and the start of the second group
            // as its high samples. The owner has turned between the two, so the high samples go to the
            // slot that does not own the cycle.
            for (i = 0; i < 2; i = i + 1) begin : newcomer_slot
                gated_register #(.WIDTH(LOW_BITS)) low_depths (
                    .clk       (clk),
                    .test_mode (test_mode),
                    .enable    (evaluate_delay[1] && (owner == i)),
                    .d         (newcomer_evaluated),
                    .q         (newcomer_store[i*DEPTH_BITS +: LOW_BITS])
                );

                gated_register #(.WIDTH(HIGH_BITS)) high_depths (
                    .clk       (clk),
                    .test_mode (test_mode),
                    .enable    (evaluate_late && (owner != i)),
                    .d         (newcomer_evaluated[HIGH_BITS-1:0]),
                    .q         (newcomer_store[i*DEPTH_BITS+LOW_BITS +: HIGH_BITS])
                );
            end

            // Give each comparator the newcomer's depth of the sample that it tests
            for (i = 0; i < SAMPLES_PER_CYCLE; i = i + 1) begin : newcomer_lane
                localparam integer SECOND = (i + SAMPLES_PER_CYCLE) % 16;
                assign newcomer_depth[i*24 +: 24] = t2_second ? newcomer_slot_depths[SECOND*24 +: 24]
                                                              : newcomer_slot_depths[i*24 +: 24];
            end

            // Keep the first group's result for the second
            gated_register #(.WIDTH(SAMPLES_PER_CYCLE)) nearer_first (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (t2_valid),
                .d         (newcomer_nearer),
                .q         (nearer_low)
            );

            assign nearer_all = {newcomer_nearer[HIGH_SAMPLES-1:0], nearer_low};
        end else begin : full_test
            assign entry_group = 1'b0;
            assign newcomer_group = 1'b0;
            assign depth_load = t2_load;
            assign t3_load = t2_valid;
            assign split_busy = 1'b0;
            assign newcomer_depth = newcomer_slot_depths;
            assign nearer_all = newcomer_nearer;

            for (i = 0; i < 2; i = i + 1) begin : newcomer_slot
                gated_register #(.WIDTH(DEPTH_BITS)) depths (
                    .clk       (clk),
                    .test_mode (test_mode),
                    .enable    (evaluate_delay[1] && (owner == i)),
                    .d         (newcomer_evaluated),
                    .q         (newcomer_store[i*DEPTH_BITS +: DEPTH_BITS])
                );
            end
        end
    endgenerate

    wire t2_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t2_valid <= 1'b0;
        end else begin
            t2_valid <= t2_load;
        end
    end

    // Load the fields only with an insertion token
    clock_gate t2_gate (
        .clk       (clk),
        .enable    (t2_load),
        .test_mode (test_mode),
        .gclk      (t2_clock)
    );

    always @(posedge t2_clock) begin
        t2_slot <= t1_slot;
        t2_context <= t1_context;
        t2_start <= t1_start;
        t2_end <= t1_end;
        t2_entry <= t1_entry;
        t2_cut <= t1_cut;
        t2_address <= t1_address;
        t2_word0 <= t1_word0;
        t2_word1 <= t1_word1;
        t2_word1_bad <= t1_word1_bad;
        t2_head_present <= t1_head_present;
        t2_head_bad <= t1_head_bad;
    end

    gated_register #(.WIDTH(SAMPLES_PER_CYCLE*24)) entry_depths (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (depth_load),
        .d         (evaluated_depth),
        .q         (t2_depth)
    );

    // Token stage three, mask update and list bookkeeping

    reg        t3_valid;
    reg        t3_slot;
    reg [2:0]  t3_context;
    reg        t3_start;
    reg        t3_end;
    reg        t3_entry;
    reg        t3_cut;
    reg [8:0]  t3_address;
    reg [56:0] t3_word0;
    reg [51:0] t3_word1;
    reg        t3_word1_bad;
    reg        t3_head_present;
    reg        t3_head_bad;
    reg [15:0] t3_nearer;
    wire       t3_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t3_valid <= 1'b0;
        end else begin
            t3_valid <= t3_load;
        end
    end

    clock_gate t3_gate (
        .clk       (clk),
        .enable    (t3_load),
        .test_mode (test_mode),
        .gclk      (t3_clock)
    );

    always @(posedge t3_clock) begin
        t3_slot <= t2_slot;
        t3_context <= t2_context;
        t3_start <= t2_start;
        t3_end <= t2_end;
        t3_entry <= t2_entry;
        t3_cut <= t2_cut;
        t3_address <= t2_address;
        t3_word0 <= t2_word0;
        t3_word1 <= t2_word1;
        t3_word1_bad <= t2_word1_bad;
        t3_head_present <= t2_head_present;
        t3_head_bad <= t2_head_bad;
        t3_nearer <= nearer_all;
    end

    // Working state of each slot's insertion
    wire [31:0]  work_remaining;
    wire [1:0]   work_head_present;
    wire [17:0]  work_head_pointer;
    wire [1:0]   work_head_bad;
    wire [7:0]   work_survivors;
    wire [7:0]   work_unlinks;
    wire [1:0]   work_cut;
    wire [1:0]   work_first_valid;
    wire [17:0]  work_first_address;
    wire [1:0]   work_last_valid;
    wire [17:0]  work_last_address;
    wire [17:0]  work_last_next;
    wire [95:0]  work_last_word0;
    wire [103:0] work_last_word1;
    wire [1:0]   work_last_changed;
    wire [1:0]   work_merge_valid;
    wire [17:0]  work_merge_address;
    wire [79:0]  work_merge_word1;
    wire [1:0]   work_far_valid;
    wire [17:0]  work_far_address;
    wire [47:0]  work_far_depth;
    wire [103:0] work_far_word1;

    wire        work_slot = t3_slot;
    wire [107:0] t3_fields = context_store[t3_context*108 +: 108];
    wire [15:0] newcomer_mask = t3_fields[15:0];
    wire [11:0] newcomer_surface = t3_fields[99:88];

    wire [15:0] old_remaining = t3_start ? newcomer_mask : work_remaining[work_slot*16 +: 16];
    wire        old_head_present = t3_start ? t3_head_present : work_head_present[work_slot];
    wire [8:0]  old_head_pointer = t3_start ? t3_address : work_head_pointer[work_slot*9 +: 9];
    wire        old_head_bad = t3_start ? t3_head_bad : work_head_bad[work_slot];
    wire [3:0]  old_survivors = t3_start ? 4'd0 : work_survivors[work_slot*4 +: 4];
    wire [3:0]  old_unlinks = t3_start ? 4'd0 : work_unlinks[work_slot*4 +: 4];
    wire        old_cut = t3_start ? 1'b0 : work_cut[work_slot];
    wire        old_first_valid = t3_start ? 1'b0 : work_first_valid[work_slot];
    wire [8:0]  old_first_address = work_first_address[work_slot*9 +: 9];
    wire        old_last_valid = t3_start ? 1'b0 : work_last_valid[work_slot];
    wire [8:0]  old_last_address = work_last_address[work_slot*9 +: 9];
    wire [8:0]  old_last_next = work_last_next[work_slot*9 +: 9];
    wire [47:0] old_last_word0 = work_last_word0[work_slot*48 +: 48];
    wire [51:0] old_last_word1 = work_last_word1[work_slot*52 +: 52];
    wire        old_last_changed = work_last_changed[work_slot];
    wire        old_merge_valid = t3_start ? 1'b0 : work_merge_valid[work_slot];
    wire [8:0]  old_merge_address = work_merge_address[work_slot*9 +: 9];
    wire [39:0] old_merge_word1 = work_merge_word1[work_slot*40 +: 40];
    wire        old_far_valid = t3_start ? 1'b0 : work_far_valid[work_slot];
    wire [8:0]  old_far_address = work_far_address[work_slot*9 +: 9];
    wire [23:0] old_far_depth = work_far_depth[work_slot*24 +: 24];
    wire [51:0] old_far_word1 = work_far_word1[work_slot*52 +: 52];

    // Test the entry against the newcomer
    wire [15:0] entry_mask = t3_word1[15:0];
    wire [23:0] entry_depth = t3_word0[23:0];
    wire [8:0]  entry_next = t3_word0[56:48];
    wire        same_surface = t3_word1[51:40] == newcomer_surface;
    wire        entry_good = t3_entry && !t3_word1_bad;
    wire [15:0] entry_loses = same_surface ? 16'd0 : (newcomer_mask & t3_nearer);
    wire [15:0] entry_keeps = entry_mask & ~entry_loses;
    wire [15:0] entry_owned = entry_mask & (same_surface ? 16'hffff : ~t3_nearer);
    wire        entry_survives = entry_good && (entry_keeps != 16'd0);
    wire        entry_unlinked = t3_entry && !entry_survives;
    wire [51:0] entry_word1 = {t3_word1[51:16], entry_keeps};

    // Flush the previous survivor once its successor is known
    wire flush_previous = t3_valid && entry_survives && old_last_valid
                          && ((old_last_next != t3_address) || old_last_changed);
    wire [COMMAND_BITS-1:0] flush_command = {1'b0, 1'b0, 8'd0, 10'd0,
                                             old_last_next != t3_address, old_last_changed,
                                             old_last_address, t3_address, old_last_word0, old_last_word1};

    // Next working state
    wire [15:0] new_remaining = entry_good ? (old_remaining & ~entry_owned) : old_remaining;
    wire [3:0]  new_survivors = old_survivors + {3'd0, entry_survives};
    wire [3:0]  new_unlinks = old_unlinks + {3'd0, entry_unlinked};
    wire        new_cut = old_cut || t3_cut;
    wire        new_first_valid = old_first_valid || entry_survives;
    wire [8:0]  new_first_address = old_first_valid ? old_first_address : t3_address;
    wire        new_last_valid = old_last_valid || entry_survives;
    wire [8:0]  new_last_address = entry_survives ? t3_address : old_last_address;
    wire [8:0]  new_last_next = entry_survives ? entry_next : old_last_next;
    wire [47:0] new_last_word0 = entry_survives ? t3_word0[47:0] : old_last_word0;
    wire [51:0] new_last_word1 = entry_survives ? entry_word1 : old_last_word1;
    wire        new_last_changed = entry_survives ? (entry_keeps != entry_mask) : old_last_changed;
    wire        take_merge = entry_survives && same_surface && !old_merge_valid;
    wire        new_merge_valid = old_merge_valid || take_merge;
    wire [8:0]  new_merge_address = take_merge ? t3_address : old_merge_address;
    wire [39:0] new_merge_word1 = take_merge ? entry_word1[39:0] : old_merge_word1;
    wire        take_far = entry_survives && (!old_far_valid || (entry_depth > old_far_depth));
    wire        new_far_valid = old_far_valid || take_far;
    wire [8:0]  new_far_address = take_far ? t3_address : old_far_address;
    wire [23:0] new_far_depth = take_far ? entry_depth : old_far_depth;
    wire [51:0] new_far_word1 = take_far ? entry_word1 : old_far_word1;

    // Hold each slot's working state on its own gated clock
    generate
        for (i = 0; i < 2; i = i + 1) begin : work_state
            reg [15:0]  stored_remaining;
            reg         stored_head_present;
            reg [8:0]   stored_head_pointer;
            reg         stored_head_bad;
            reg [3:0]   stored_survivors;
            reg [3:0]   stored_unlinks;
            reg         stored_cut;
            reg         stored_first_valid;
            reg [8:0]   stored_first_address;
            reg         stored_last_valid;
            reg [8:0]   stored_last_address;
            reg [8:0]   stored_last_next;
            reg [47:0]  stored_last_word0;
            reg [51:0]  stored_last_word1;
            reg         stored_last_changed;
            reg         stored_merge_valid;
            reg [8:0]   stored_merge_address;
            reg [39:0]  stored_merge_word1;
            reg         stored_far_valid;
            reg [8:0]   stored_far_address;
            reg [23:0]  stored_far_depth;
            reg [51:0]  stored_far_word1;
            wire        work_clock;

            clock_gate work_gate (
                .clk       (clk),
                .enable    (t3_valid && (work_slot == i)),
                .test_mode (test_mode),
                .gclk      (work_clock)
            );

            always @(posedge work_clock) begin
                stored_remaining <= new_remaining;
                stored_head_present <= old_head_present;
                stored_head_pointer <= old_head_pointer;
                stored_head_bad <= old_head_bad;
                stored_survivors <= new_survivors;
                stored_unlinks <= new_unlinks;
                stored_cut <= new_cut;
                stored_first_valid <= new_first_valid;
                stored_first_address <= new_first_address;
                stored_last_valid <= new_last_valid;
                stored_last_address <= new_last_address;
                stored_last_next <= new_last_next;
                stored_last_word0 <= new_last_word0;
                stored_last_word1 <= new_last_word1;
                stored_last_changed <= new_last_changed;
                stored_merge_valid <= new_merge_valid;
                stored_merge_address <= new_merge_address;
                stored_merge_word1 <= new_merge_word1;
                stored_far_valid <= new_far_valid;
                stored_far_address <= new_far_address;
                stored_far_depth <= new_far_depth;
                stored_far_word1 <= new_far_word1;
            end

            assign work_remaining[i*16 +: 16] = stored_remaining;
            assign work_head_present[i] = stored_head_present;
            assign work_head_pointer[i*9 +: 9] = stored_head_pointer;
            assign work_head_bad[i] = stored_head_bad;
            assign work_survivors[i*4 +: 4] = stored_survivors;
            assign work_unlinks[i*4 +: 4] = stored_unlinks;
            assign work_cut[i] = stored_cut;
            assign work_first_valid[i] = stored_first_valid;
            assign work_first_address[i*9 +: 9] = stored_first_address;
            assign work_last_valid[i] = stored_last_valid;
            assign work_last_address[i*9 +: 9] = stored_last_address;
            assign work_last_next[i*9 +: 9] = stored_last_next;
            assign work_last_word0[i*48 +: 48] = stored_last_word0;
            assign work_last_word1[i*52 +: 52] = stored_last_word1;
            assign work_last_changed[i] = stored_last_changed;
            assign work_merge_valid[i] = stored_merge_valid;
            assign work_merge_address[i*9 +: 9] = stored_merge_address;
            assign work_merge_word1[i*40 +: 40] = stored_merge_word1;
            assign work_far_valid[i] = stored_far_valid;
            assign work_far_address[i*9 +: 9] = stored_far_address;
            assign work_far_depth[i*24 +: 24] = stored_far_depth;
            assign work_far_word1[i*52 +: 52] = stored_far_word1;
        end
    endgenerate

    // Return unlinked entries to the free map at once
    wire release_entry = t3_valid && entry_unlinked;

    // Keep the finished walk for in-order completion
    wire        target_valid = new_merge_valid || new_far_valid;
    wire        target_merge = new_merge_valid;
    wire [8:0]  target_address = new_merge_valid ? new_merge_address : new_far_address;
    wire [51:0] target_word1 = new_merge_valid ? {newcomer_surface, new_merge_word1} : new_far_word1;
    localparam FINISH_BITS = 229;
    wire [FINISH_BITS-1:0] finish_in = {
        target_valid, target_merge, target_address, target_word1,
        new_last_valid, new_last_address, new_last_next, new_last_word0, new_last_word1, new_last_changed,
        new_first_valid, new_first_address,
        new_cut, new_unlinks, new_survivors,
        old_head_bad, old_head_pointer, old_head_present,
        new_remaining
    };
    wire [CONTEXTS*FINISH_BITS-1:0] finish_store;

    generate
        for (i = 0; i < CONTEXTS; i = i + 1) begin : finish_entry
            gated_register #(.WIDTH(FINISH_BITS)) fields (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (t3_valid && t3_end && (t3_context == i)),
                .d         (finish_in),
                .q         (finish_store[i*FINISH_BITS +: FINISH_BITS])
            );
        end
    endgenerate

    // Complete insertions in issue order

    reg  [9:0] free_count;
    reg  [8:0] empty_lists;
    reg        finish_second;

    wire [FINISH_BITS-1:0] finish = finish_store[finish_pointer*FINISH_BITS +: FINISH_BITS];
    wire [107:0] finish_fields = context_store[finish_pointer*108 +: 108];

    // Read an insertion without a walk as one of an empty list, damaged if its head was uncorrectable
    wire        walked = !context_fresh[finish_pointer];
    wire [15:0] fin_remaining = walked ? finish[15:0] : finish_fields[15:0];
    wire        fin_head_present = walked && finish[16];
    wire [8:0]  fin_head_pointer = finish[25:17];
    wire        fin_head_bad = walked ? finish[26] : context_bad[finish_pointer];
    wire [3:0]  fin_survivors = walked ? finish[30:27] : 4'd0;
    wire [3:0]  fin_unlinks = walked ? finish[34:31] : 4'd0;
    wire [8:0]  fin_first_address = finish[44:36];
    wire        fin_first_valid = walked && finish[45];
    wire        fin_last_changed = finish[46];
    wire [51:0] fin_last_word1 = finish[98:47];
    wire [47:0] fin_last_word0 = finish[146:99];
    wire [8:0]  fin_last_next = finish[155:147];
    wire [8:0]  fin_last_address = finish[164:156];
    wire        fin_last_valid = walked && finish[165];
    wire [51:0] fin_target_word1 = finish[217:166];
    wire [8:0]  fin_target_address = finish[226:218];
    wire        fin_target_merge = finish[227];
    wire        fin_target_valid = walked && finish[228];

    wire [47:0] fin_word0 = finish_fields[63:16];
    wire [35:0] fin_color_surface = finish_fields[99:64];
    wire [7:0]  fin_pixel = finish_fields[107:100];

    // Count free entries and empty lists as if this insertion's unlinks had just happened
    // A list cut at its first entry reads as empty afterwards, so it counts as an empty list again
    wire       fin_emptied = fin_head_present && (fin_survivors == 4'd0);
    wire       fin_empty_clean = (fin_survivors == 4'd0) && !fin_head_bad;
    wire [9:0] free_after = free_count + {6'd0, fin_unlinks};
    wire [9:0] empty_after = {1'b0, empty_lists} + {9'd0, fin_emptied};
    wire       may_take = (fin_survivors != 4'd8) && (fin_empty_clean ? (free_after != 10'd0) : (free_after > empty_after));
    wire       fin_has_remaining = fin_remaining != 16'd0;

    wire       fin_merge = fin_has_remaining && fin_target_valid && fin_target_merge;
    wire       fin_allocate = fin_has_remaining && !fin_merge && may_take;
    wire       fin_absorb = fin_has_remaining && !fin_merge && !fin_allocate && fin_target_valid;
    wire       fin_target = fin_merge || fin_absorb;

    wire       free_valid;
    wire [8:0] free_index;

    // Write the last survivor back when its mask or successor changed
    wire       last_next_changed = fin_last_valid && (fin_last_next != fin_last_address);
    wire       last_flush = fin_last_valid && (last_next_changed || fin_last_changed);
    wire       target_is_last = fin_target && fin_last_valid && (fin_target_address == fin_last_address);
    wire       second_needed = last_flush && !target_is_last && (fin_allocate || fin_target);

    // Rewrite the head when its first entry changed
    wire       head_changed = !fin_head_bad && (fin_first_valid ? (!fin_head_present || (fin_head_pointer != fin_first_address))
                                                                : fin_head_present);
    wire       head_write_needed = fin_allocate || head_changed;
    wire [9:0] head_value = fin_allocate ? {1'b1, free_index} : {fin_first_valid, fin_first_address};

    // Build the new entry, target or last survivor command first
    wire [8:0]  new_next = fin_first_valid ? fin_first_address : free_index;
    wire [51:0] target_merged = {fin_target_word1[51:16], fin_target_word1[15:0] | fin_remaining};
    wire        first_write0 = fin_allocate || (fin_target ? (target_is_last && last_next_changed) : last_next_changed);
    wire        first_write1 = fin_allocate || fin_target || fin_last_changed;
    wire        first_pool = fin_allocate || fin_target || last_flush;
    wire [8:0]  first_address = fin_allocate ? free_index : (fin_target ? fin_target_address : fin_last_address);
    wire [56:0] first_word0 = fin_allocate ? {new_next, fin_word0} : {fin_last_address, fin_last_word0};
    wire [51:0] first_word1 = fin_allocate ? {fin_color_surface, fin_remaining}
                                           : (fin_target ? target_merged : fin_last_word1);
    wire [COMMAND_BITS-1:0] first_command = {!second_needed, head_write_needed, fin_pixel, head_value,
                                             first_pool && first_write0, first_pool && first_write1,
                                             first_address, first_word0, first_word1};
    wire [COMMAND_BITS-1:0] second_command = {1'b1, 1'b0, 8'd0, 10'd0,
                                              last_next_changed, fin_last_changed,
                                              fin_last_address, fin_last_address, fin_last_word0, fin_last_word1};

    wire fin_ready = finish_done[finish_pointer] && !flush_previous && !queue_tight;
    wire fin_first_push = fin_ready && !finish_second && (!fin_allocate || free_valid);
    wire fin_second_push = fin_ready && finish_second;
    wire fin_complete = (fin_first_push && !second_needed) || fin_second_push;

    assign queue_push = flush_previous || fin_first_push || fin_second_push;
    assign queue_push_data = flush_previous ? flush_command : (finish_second ? second_command : first_command);

    free_map pool_free (
        .clk           (clk),
        .rst_n         (rst_n),
        .set_all       (resolve_done),
        .release_valid (release_entry),
        .release_index (t3_address),
        .take          (fin_first_push && fin_allocate),
        .free_index    (free_index),
        .free_valid    (free_valid)
    );

    // Track which pixels of the open tile have a list
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            listed <= 256'd0;
        end else if (resolve_done) begin
            listed <= 256'd0;
        end else if (queue_head_use) begin
            listed[command_head_pixel] <= command_head_value[9];
        end
    end

    // Tile tag, pending pixels, slot fields and prefetched heads, each on its own gated clock
    // The gates also open during reset: a simulator applies the asynchronous reset only at an edge,
    // and with the reset held from power-up a closed gate would give it none.
    wire tag_clock;

    clock_gate tag_gate (
        .clk       (clk),
        .enable    ((issue && frag_first) || !rst_n),
        .test_mode (test_mode),
        .gclk      (tag_clock)
    );

    reg [12:0] tag_stored;

    always @(posedge tag_clock or negedge rst_n) begin
        if (!rst_n) begin
            tag_stored <= 13'd0;
        end else begin
            tag_stored <= frag_tag;
        end
    end

    assign tile_tag = tag_stored;

    generate
        for (i = 0; i < PENDING; i = i + 1) begin : pending_entry
            wire entry_clock;
            reg [7:0] entry_pixel;

            clock_gate entry_gate (
                .clk       (clk),
                .enable    ((issue && (pending_tail == i)) || !rst_n),
                .test_mode (test_mode),
                .gclk      (entry_clock)
            );

            always @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    entry_pixel <= 8'd0;
                end else begin
                    entry_pixel <= frag_pixel;
                end
            end

            assign pending_pixel[i*8 +: 8] = entry_pixel;
        end

        for (i = 0; i < 2; i = i + 1) begin : slot_fields
            wire slot_owned = owner == i;
            wire pixel_load = slot_owned && (issue_walk || (!in_head && (prefetch_walk || prefetch_direct)));
            wire context_load = slot_owned && issue_walk;
            wire pointer_load = slot_owned && prefetch_capture;
            wire request_load = slot_owned && resolve_issue;
            wire walk_clock;
            wire head_clock;
            reg [7:0] walk_pixel;
            reg [2:0] walk_context;
            reg [8:0] head_pointer_stored;
            reg [7:0] head_pixel_stored;

            // Take the walk's pixel and context at its start
            clock_gate walk_gate (
                .clk       (clk),
                .enable    (pixel_load || context_load || !rst_n),
                .test_mode (test_mode),
                .gclk      (walk_clock)
            );

            always @(posedge walk_clock or negedge rst_n) begin
                if (!rst_n) begin
                    walk_pixel <= 8'd0;
                    walk_context <= 3'd0;
                end else begin
                    if (pixel_load) begin
                        walk_pixel <= issue_walk ? frag_pixel : owner_prefetch_pixel;
                    end
                    if (context_load) begin
                        walk_context <= context_tail;
                    end
                end
            end

            // Take the resolve head's pixel at its read and its pointer at its capture
            clock_gate head_gate (
                .clk       (clk),
                .enable    (pointer_load || request_load || !rst_n),
                .test_mode (test_mode),
                .gclk      (head_clock)
            );

            always @(posedge head_clock or negedge rst_n) begin
                if (!rst_n) begin
                    head_pointer_stored <= 9'd0;
                    head_pixel_stored <= 8'd0;
                end else begin
                    if (pointer_load) begin
                        head_pointer_stored <= head_pointer;
                    end
                    if (request_load) begin
                        head_pixel_stored <= resolve_walk_pixel;
                    end
                end
            end

            assign slot_pixel[i*8 +: 8] = walk_pixel;
            assign slot_context[i*3 +: 3] = walk_context;
            assign prefetch_pointer[i*9 +: 9] = head_pointer_stored;
            assign prefetch_pixel[i*8 +: 8] = head_pixel_stored;
        end
    endgenerate

    // Control registers

    wire all_idle = (slot_state == 4'd0) && !t1_valid && !t2_valid && !split_busy && !t3_valid
                    && (context_busy == {CONTEXTS{1'b0}}) && (queue_count == 4'd0) && (pending_valid == {PENDING{1'b0}});

    wire counted_read = (walk_continue && !owner_resolve) || walk_start;
    wire counted_token = t3_valid && (t3_entry || t3_cut);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_INIT;
            init_count <= 8'd0;
            credits_left <= CREDITS;
            tile_open <= 1'b0;
            closing <= 1'b0;
            resolve_start <= 1'b0;
            phase <= 1'b0;
            slot_first <= 2'd0;
            evaluate_delay <= 2'd0;
            early_age <= 2'd0;
            slot_state <= 4'd0;
            slot_resolve <= 2'd0;
            slot_address <= 18'd0;
            slot_count <= 8'd0;
            context_busy <= {CONTEXTS{1'b0}};
            context_fresh <= {CONTEXTS{1'b0}};
            context_bad <= {CONTEXTS{1'b0}};
            context_tail <= 3'd0;
            finish_pointer <= 3'd0;
            finish_done <= {CONTEXTS{1'b0}};
            finish_second <= 1'b0;
            pending_valid <= {PENDING{1'b0}};
            pending_tail <= 4'd0;
            pending_head <= 4'd0;
            queue_count <= 4'd0;
            inflight <= 4'd0;
            free_count <= 10'd512;
            empty_lists <= 9'd256;
            own_events <= 7'd0;
            prefetch_valid <= 2'd0;
            prefetch_pending <= 2'd0;
            prefetch_present <= 2'd0;
        end else begin : advance
            // Loop over the slots for constant part-select indices, as in the working state
            integer s;

            phase <= !phase;
            resolve_start <= 1'b0;

            // Sequence initialization, credits, insertion and resolve
            case (mode)
                // Hold the credits for the 256 cycles that the specification reserves after reset
                MODE_INIT: begin
                    init_count <= init_count + 8'd1;
                    if (init_count == 8'd255) begin
                        mode <= MODE_CREDIT;
                    end
                end
                MODE_CREDIT: begin
                    credits_left <= credits_left - 6'd1;
                    if (credits_left == 6'd1) begin
                        mode <= MODE_RUN;
                    end
                end
                MODE_RUN: begin
                    if (closing || frag_ends_tile) begin
                        mode <= MODE_DRAIN;
                    end
                end
                MODE_DRAIN: begin
                    if (all_idle && resolve_idle) begin
                        mode <= MODE_RESOLVE;
                        resolve_start <= 1'b1;
                    end
                end
                default: begin
                    if (resolve_done) begin
                        mode <= MODE_RUN;
                        tile_open <= 1'b0;
                        closing <= 1'b0;
                        free_count <= 10'd512;
                        empty_lists <= 9'd256;
                    end
                end
            endcase

            // Open and close tiles at issue
            if (issue && frag_first) begin
                tile_open <= 1'b1;
            end
            if (issue && frag_last) begin
                closing <= 1'b1;
            end

            // Advance the owner slot
            for (s = 0; s < 2; s = s + 1) begin
                if (owner == s) begin
                    if (issue_walk) begin
                        slot_state[s*2 +: 2] <= issue_late ? SLOT_HEAD : (hold ? SLOT_HELD : SLOT_WALK);
                        slot_resolve[s] <= 1'b0;
                        slot_address[s*9 +: 9] <= head_pointer;
                        slot_count[s*4 +: 4] <= (issue_late || hold) ? 4'd0 : 4'd1;
                    end else if (in_head) begin
                        slot_address[s*9 +: 9] <= head_pointer;
                        if (!head_present) begin
                            slot_state[s*2 +: 2] <= SLOT_IDLE;
                        end else if (hold) begin
                            slot_state[s*2 +: 2] <= SLOT_HELD;
                        end else begin
                            slot_state[s*2 +: 2] <= SLOT_WALK;
                            slot_count[s*4 +: 4] <= 4'd1;
                        end
                    end else if (prefetch_walk || prefetch_direct) begin
                        slot_state[s*2 +: 2] <= SLOT_WALK;
                        slot_resolve[s] <= 1'b1;
                        slot_address[s*9 +: 9] <= prefetch_direct ? head_pointer : owner_prefetch_pointer;
                        slot_count[s*4 +: 4] <= 4'd1;
                    end else if (in_walk) begin
                        slot_address[s*9 +: 9] <= next_pointer;
                        if (word0_uncorrectable || reached_tail) begin
                            slot_state[s*2 +: 2] <= SLOT_IDLE;
                        end else if (hold) begin
                            slot_state[s*2 +: 2] <= SLOT_HELD;
                        end else begin
                            slot_count[s*4 +: 4] <= owner_count + 4'd1;
                        end
                    end else if (in_held && !hold) begin
                        slot_state[s*2 +: 2] <= SLOT_WALK;
                        slot_count[s*4 +: 4] <= owner_count + 4'd1;
                    end

                    // Mark the first entry token of each insertion walk
                    if (issue_walk) begin
                        slot_first[s] <= 1'b1;
                    end else if (emit_entry) begin
                        slot_first[s] <= 1'b0;
                    end
                end
            end
            evaluate_delay <= {evaluate_delay[0], issue_walk};

            // Age the early head read until its fragment leaves the FIFO
            if (fifo_pop || !in_run) begin
                early_age <= {1'b0, ahead_read};
            end else if (early_read || (early_age != 2'd0 && early_age != 2'd3)) begin
                early_age <= early_age + 2'd1;
            end

            // Fill and drain the resolve head prefetch
            for (s = 0; s < 2; s = s + 1) begin
                if (owner == s) begin
                    if (prefetch_consume) begin
                        prefetch_valid[s] <= 1'b0;
                    end
                    if (prefetch_capture) begin
                        prefetch_pending[s] <= 1'b0;
                        if (!prefetch_direct) begin
                            prefetch_valid[s] <= 1'b1;
                        end
                        prefetch_present[s] <= head_present;
                    end
                    if (resolve_issue) begin
                        prefetch_pending[s] <= 1'b1;
                    end
                end
            end

            // Allocate a context and a pending entry at issue
            if (issue) begin
                context_busy[context_tail] <= 1'b1;
                context_fresh[context_tail] <= issue_fresh;
                context_bad[context_tail] <= frag_listed && head_uncorrectable;
                finish_done[context_tail] <= issue_fresh;
                context_tail <= (context_tail == LAST_CONTEXT[2:0]) ? 3'd0 : (context_tail + 3'd1);
                pending_valid[pending_tail] <= 1'b1;
                pending_tail <= pending_tail + 4'd1;
            end

            // Mark finished walks, and lists found empty at the head
            if (t3_valid && t3_end) begin
                finish_done[t3_context] <= 1'b1;
            end
            if (in_head && !head_present) begin
                finish_done[owner_context] <= 1'b1;
                context_fresh[owner_context] <= 1'b1;
                context_bad[owner_context] <= head_uncorrectable;
            end

            // Retire the completed insertion
            if (fin_first_push) begin
                free_count <= free_after - {9'd0, fin_allocate};
                if (fin_allocate && fin_empty_clean) begin
                    empty_lists <= (empty_after == 10'd0) ? 9'd0 : (empty_after[8:0] - 9'd1);
                end else begin
                    empty_lists <= empty_after[8:0];
                end
                if (second_needed) begin
                    finish_second <= 1'b1;
                end
            end
            if (fin_complete) begin
                finish_second <= 1'b0;
                finish_done[finish_pointer] <= 1'b0;
                context_busy[finish_pointer] <= 1'b0;
                finish_pointer <= (finish_pointer == LAST_CONTEXT[2:0]) ? 3'd0 : (finish_pointer + 3'd1);
            end

            // Release pending pixels as their last write leaves the queue
            if (queue_pop && command_release) begin
                pending_valid[pending_head] <= 1'b0;
                pending_head <= pending_head + 4'd1;
            end

            // Count queued commands and reads that may still add one
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
            inflight <= inflight + {3'd0, counted_read} - {3'd0, counted_token};

            // Report credits and memory events
            own_events[0] <= (mode == MODE_CREDIT) || fifo_pop;
            own_events[1] <= in_walk && word0_corrected;
            own_events[2] <= in_walk && word0_uncorrectable;
            own_events[3] <= in_walk && word1_corrected;
            own_events[4] <= in_walk && word1_uncorrectable;
            own_events[5] <= (early_report || in_head || prefetch_capture) && head_corrected;
            own_events[6] <= (early_report || in_head || prefetch_capture) && head_uncorrectable;
        end
    end

endmodule
