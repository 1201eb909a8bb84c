// ----------------------------------------------------------------------
// frac_sweep.sv    Active edge table and slice emission
// ----------------------------------------------------------------------

module frac_sweep (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_en,

    // edge stream
    input  logic         edge_valid,
    output logic         edge_ready,
    input  logic [1:0]   edge_kind,
    input  logic [7:0]   edge_index,
    input  logic [8:0]   edge_ys,
    input  logic [8:0]   edge_ye,
    input  logic [48:0]  edge_xa,
    input  logic [48:0]  edge_s,
    input  logic         edge_vert,
    input  logic [28:0]  edge_xt,
    input  logic [28:0]  edge_yt,
    input  logic [28:0]  edge_dx,
    input  logic [27:0]  edge_dy,
    input  logic [17:0]  edge_tile,

    // queue write side
    output logic         q_wr_valid,
    input  logic         q_wr_ready,
    output logic [191:64] q_wr_data,

    output logic         err_edges
);

    localparam int SLOTS = 16;

    typedef enum logic [1:0] {
        IDLE,
        INSERT,
        EMIT,
        REMOVE
    } phase_t;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    phase_t      phase;
    logic [8:0]  y;
    logic [8:0]  y_to;
    logic [8:0]  event_y;
    logic        edges_done;
    logic [2:0]  pair;

    // slot geometry, x-order list and end list
    logic [28:0] slot_left  [SLOTS];
    logic [28:0] slot_right [SLOTS];
    logic [28:0] slot_yt    [SLOTS];
    logic [27:0] slot_dy    [SLOTS];
    logic [7:0]  slot_index [SLOTS];
    logic [15:0] slot_negative;
    logic [15:0] slot_vertical;
    logic [15:0] slot_diagonal;
    logic [15:0] slot_steep;
    logic [15:0] slot_free;
    logic [SLOTS-1:0][3:0]  order_slot;
    logic [SLOTS-1:0][11:0] order_left;
    logic [SLOTS-1:0][11:0] order_right;
    logic [4:0]             active;
    logic [15:0]            end_valid;
    logic [SLOTS-1:0][8:0]  end_ye;
    logic [SLOTS-1:0][3:0]  end_slot;

    // edge taken last, tested against every active edge at once
    logic        range_valid;
    logic [3:0]  range_slot;
    logic [11:0] range_left;
    logic [11:0] range_right;
    logic        range_shared;
    logic        range_shared_right;
    logic [3:0]  range_shared_slot;

    // edge taken before it
    logic [28:0] last_xt;
    logic [28:0] last_yt;
    logic [3:0]  last_slot;
    logic [7:0]  last_index;
    logic        last_negative;
    logic        last_vertical;
    logic        last_diagonal;
    logic        last_steep;

    // insertion through the order comparator
    logic        serial_busy;
    logic [3:0]  serial_slot;
    logic [11:0] serial_left;
    logic [11:0] serial_right;
    logic [15:0] serial_pending;
    logic [15:0] serial_keep;
    logic        replay_pending;
    logic [3:0]  replay_pending_position;

    // new edge for the order comparator
    logic [28:0] new_left;
    logic [28:0] new_right;
    logic        new_dx_negative;
    logic [28:0] new_yt;
    logic [27:0] new_dy;
    logic [7:0]  new_index;
    logic        new_vertical;
    logic        new_diagonal;
    logic        new_steep;

    // ------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------

    logic sweep_clk;
    logic sweep_busy;

    // Flops reset synchronously, so the gate stays open while rst_n is low
    assign sweep_busy = !rst_n || edge_valid || phase != IDLE || q_wr_valid || err_edges;

    frac_icg u_sweep_icg (
        .clk         (clk),
        .enable      (sweep_busy),
        .test_enable (test_en),
        .gated_clk   (sweep_clk)
    );

    // ------------------------------------------------------------------
    // Stream decode
    // ------------------------------------------------------------------

    logic is_edge;
    logic is_end_poly;
    logic is_end_tile;
    logic out_free;

    assign is_edge     = edge_kind == 2'd0;
    assign is_end_poly = edge_kind == 2'd1;
    assign is_end_tile = edge_kind[1];
    assign out_free    = !q_wr_valid || q_wr_ready;

    // ------------------------------------------------------------------
    // End list views
    // ------------------------------------------------------------------

    logic [8:0]  head_ye;
    logic [8:0]  tail_ye;
    logic [8:0]  second_ye;
    logic        second_matches;
    logic [15:0] tail_select;
    logic [15:0] second_select;

    assign head_ye        = end_ye[0];
    assign second_matches = end_valid[1] && end_ye[1] == y;

    // The valid bits form a prefix, so the last valid entry and the one
    // before it are found from the valid edge alone.
    assign tail_select   = end_valid & ~(end_valid >> 1);
    assign second_select = tail_select >> 1;

    always_comb begin
        tail_ye   = '0;
        second_ye = '0;
        for (int i = 0; i < SLOTS; i++) begin
            tail_ye   = tail_ye | (end_ye[i] & {9{tail_select[i]}});
            second_ye = second_ye | (end_ye[i] & {9{second_select[i]}});
        end
    end

    // ------------------------------------------------------------------
    // Insertion control
    // ------------------------------------------------------------------

    logic       range_fire;
    logic       range_settled;
    logic       serial_waiting;
    logic       serial_done;
    logic       insert_pending;
    logic       insertable;
    logic       accept;
    logic       take_edge;
    logic       drop_edge;
    logic [3:0] alloc_slot;

    // The next edge is taken while the range stage tests the one before, so
    // edges settled by x range go in one a cycle. An edge with pairs left for
    // the comparator holds the edge behind it in the range stage.
    assign range_fire     = range_valid && !serial_busy;
    assign serial_done    = serial_busy && serial_pending == '0 && !replay_pending && !serial_waiting;
    assign insert_pending = range_valid || serial_busy;

    // The end list also counts the edges still in flight
    assign insertable = edge_valid && is_edge && (phase == IDLE || (phase == INSERT && edge_ys == y));
    assign accept     = insertable && out_free && !(range_valid && serial_busy);
    assign take_edge  = accept && !end_valid[15];
    assign drop_edge  = accept && end_valid[15];

    always_comb begin
        alloc_slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slot_free[s]) begin
                alloc_slot = 4'(s);
            end
        end
    end

    // ------------------------------------------------------------------
    // Phase decisions
    // ------------------------------------------------------------------

    logic [8:0] next_ys;
    logic [8:0] choice_event;
    logic [8:0] choice_boundary;
    logic       insert_idle;
    logic       jump_to_edge;
    logic       start_emit;
    logic [3:0] pairs;
    logic       last_pair;
    logic       emit_slice;
    logic       step_end;
    logic       at_event;
    logic       finish;
    logic       remove_head;
    logic       write_tile;

    // next vertex event and row boundary
    assign next_ys         = is_edge ? edge_ys : 9'h1FF;
    assign choice_event    = head_ye < next_ys ? head_ye : next_ys;
    assign choice_boundary = {y[8:4] + 5'd1, 4'd0};

    assign insert_idle   = phase == INSERT && (serial_busy ? (serial_done && !range_valid) : (!range_valid || range_settled));
    assign jump_to_edge  = phase == INSERT && !insert_pending && active == 5'd0 && edge_valid && is_edge && edge_ys != y;
    assign start_emit    = insert_idle && (active != 5'd0 || insert_pending) && edge_valid && !insertable;

    // slices of the current step, one pair a cycle
    assign pairs      = active[4:1];
    assign last_pair  = pair == 3'(pairs - 4'd1);
    assign emit_slice = phase == EMIT && active >= 5'd2 && out_free;
    assign step_end   = phase == EMIT && (active < 5'd2 || (out_free && last_pair));
    assign at_event   = active < 5'd2 || y_to == event_y;
    assign finish     = step_end && at_event && edges_done && tail_ye == event_y;

    assign remove_head = phase == REMOVE;
    assign write_tile  = phase == IDLE && edge_valid && is_end_tile && out_free;

    assign edge_ready = accept
                     || (phase == IDLE && edge_valid && is_end_poly)
                     || write_tile
                     || (finish && is_end_poly);

    // ------------------------------------------------------------------
    // Phase and sweep position
    // ------------------------------------------------------------------

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (take_edge) begin
                        phase <= INSERT;
                    end
                end

                INSERT: begin
                    if (start_emit) begin
                        phase <= EMIT;
                    end
                end

                EMIT: begin
                    if (finish) begin
                        phase <= IDLE;
                    end else if (step_end && at_event && end_valid[0] && head_ye == event_y) begin
                        phase <= REMOVE;
                    end else if (step_end && at_event) begin
                        phase <= INSERT;
                    end
                end

                REMOVE: begin
                    if (!second_matches) begin
                        phase <= INSERT;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (phase == IDLE && take_edge) begin
            y <= edge_ys;
        end else if (jump_to_edge) begin
            y <= edge_ys;
        end else if (step_end) begin
            y <= at_event ? event_y : y_to;
        end
    end

    // The next vertex event is chosen once per step group and kept, so the
    // row steps below only compare it with the next row boundary.
    always_ff @(posedge sweep_clk) begin
        if (phase == INSERT) begin
            event_y    <= choice_event;
            y_to       <= choice_event < choice_boundary ? choice_event : choice_boundary;
            edges_done <= !is_edge;
        end else if (step_end && !at_event) begin
            y_to <= event_y < {y_to[8:4] + 5'd1, 4'd0} ? event_y : {y_to[8:4] + 5'd1, 4'd0};
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            pair <= '0;
        end else if (step_end) begin
            pair <= '0;
        end else if (emit_slice) begin
            pair <= pair + 3'd1;
        end
    end

    // ------------------------------------------------------------------
    // Slot geometry
    // ------------------------------------------------------------------

    logic [28:0] edge_run;
    logic        edge_diagonal;
    logic        edge_steep;
    logic [28:0] edge_xb;
    logic [28:0] edge_left;
    logic [28:0] edge_right;

    // Slope class against 1, used by the order comparator
    assign edge_run      = edge_dx[28] ? -edge_dx : edge_dx;
    assign edge_diagonal = edge_run == {1'b0, edge_dy};
    assign edge_steep    = edge_run < {1'b0, edge_dy};

    // A slot keeps its x range, from which the comparator recovers xT and DX
    assign edge_xb    = edge_xt + edge_dx;
    assign edge_left  = edge_dx[28] ? edge_xb : edge_xt;
    assign edge_right = edge_dx[28] ? edge_xt : edge_xb;

    // The range stage works on x in half pixels, clamped to 12 bits (16
    // fields either side of the field). Both steps keep the order, so a
    // strict inequality of coarse values holds for the exact ones too, and
    // edges beyond the clamp just go to the comparator.
    function automatic logic [11:0] coarse_x(input logic [25:0] half);
        if (half[25:11] == {15{half[25]}}) begin
            return half[11:0];
        end
        return half[25] ? 12'h800 : 12'h7FF;
    endfunction

    logic [11:0] edge_left_coarse;
    logic [11:0] edge_right_coarse;

    assign edge_left_coarse  = coarse_x(edge_left[28:3]);
    assign edge_right_coarse = coarse_x(edge_right[28:3]);

    always_ff @(posedge sweep_clk) begin
        if (take_edge) begin
            slot_left[alloc_slot]     <= edge_left;
            slot_right[alloc_slot]    <= edge_right;
            slot_yt[alloc_slot]       <= edge_yt;
            slot_dy[alloc_slot]       <= edge_dy;
            slot_index[alloc_slot]    <= edge_index;
            slot_negative[alloc_slot] <= edge_dx[28];
            slot_vertical[alloc_slot] <= edge_vert;
            slot_diagonal[alloc_slot] <= edge_diagonal;
            slot_steep[alloc_slot]    <= edge_steep;
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            slot_free <= '1;
        end else if (finish) begin
            slot_free <= '1;
        end else if (take_edge) begin
            slot_free[alloc_slot] <= 1'b0;
        end else if (remove_head) begin
            slot_free[end_slot[0]] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Range stage
    // ------------------------------------------------------------------

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            range_valid <= 1'b0;
        end else if (take_edge) begin
            range_valid <= 1'b1;
        end else if (range_fire) begin
            range_valid <= 1'b0;
        end
    end

    // An edge that starts at the top end of the edge taken just before it
    // is ordered by slope alone. Its signs and slope classes usually settle
    // that pair here, which saves the comparator at every local top. Two
    // edges with one top end start in the same event, so the last edge is
    // then always active. A dropped edge does not count as taken, and the
    // first edge of a polygon has no active edge to test.
    logic       shared_top;
    logic [1:0] last_class;
    logic [1:0] edge_class;
    logic       shared_known;
    logic       shared_right;

    assign shared_top = edge_xt == last_xt && edge_yt == last_yt;
    assign last_class = last_diagonal ? 2'd1 : (last_steep ? 2'd0 : 2'd2);
    assign edge_class = edge_diagonal ? 2'd1 : (edge_steep ? 2'd0 : 2'd2);

    always_comb begin
        shared_known = 1'b1;
        shared_right = 1'b0;
        if (last_vertical && edge_vert) begin
            shared_right = last_index > edge_index;
        end else if (last_vertical) begin
            shared_right = edge_dx[28];
        end else if (edge_vert || last_negative != edge_dx[28]) begin
            shared_right = !last_negative;
        end else if (last_diagonal && edge_diagonal) begin
            shared_right = last_index > edge_index;
        end else if (last_class != edge_class || last_diagonal) begin
            shared_right = last_negative ? last_class < edge_class : last_class > edge_class;
        end else begin
            shared_known = 1'b0;
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (take_edge) begin
            range_slot         <= alloc_slot;
            range_left         <= edge_left_coarse;
            range_right        <= edge_right_coarse;
            range_shared       <= shared_top && shared_known;
            range_shared_right <= shared_right;
            range_shared_slot  <= last_slot;
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (take_edge) begin
            last_xt       <= edge_xt;
            last_yt       <= edge_yt;
            last_slot     <= alloc_slot;
            last_index    <= edge_index;
            last_negative <= edge_dx[28];
            last_vertical <= edge_vert;
            last_diagonal <= edge_diagonal;
            last_steep    <= edge_steep;
        end
    end

    // Both edges are active at the insertion row, so the point where the
    // lower-starting edge meets the other's top row lies on its segment.
    // Strictly disjoint x ranges therefore fix the sign of D. The x-order
    // list carries each edge's coarse range, so every position is tested in
    // place.
    logic [15:0] position_valid;
    logic [15:0] position_shared;
    logic [15:0] position_all_left;
    logic [15:0] position_all_right;
    logic [15:0] position_left;
    logic [15:0] range_open;
    logic [15:0] range_keep;

    always_comb begin
        logic seen;
        for (int i = 0; i < SLOTS; i++) begin
            position_valid[i]     = 5'(i) < active;
            position_shared[i]    = range_shared && order_slot[i] == range_shared_slot;
            position_all_left[i]  = $signed(order_right[i]) < $signed(range_left);
            position_all_right[i] = $signed(order_left[i]) > $signed(range_right);
            if (position_shared[i]) begin
                position_left[i] = position_valid[i] && !range_shared_right;
                range_open[i]    = 1'b0;
            end else begin
                position_left[i] = position_valid[i] && position_all_left[i];
                range_open[i]    = position_valid[i] && !position_all_left[i] && !position_all_right[i];
            end
        end
        seen = 1'b0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            seen          = seen || position_left[i];
            range_keep[i] = seen;
        end
    end

    assign range_settled = range_open == '0;

    // ------------------------------------------------------------------
    // Order comparator
    // ------------------------------------------------------------------

    logic [15:0] pending_next;
    logic [3:0]  pending_first;
    logic [3:0]  pending_position;
    logic [3:0]  pending_slot;
    logic [3:0]  replay_slot;
    logic        issue_valid;
    logic        issue_fire;
    logic [3:0]  issue_position;
    logic [3:0]  issue_slot;
    logic        fetch_valid;
    logic        fetch_ready;
    logic        fetch_load;
    logic [3:0]  fetch_position;
    logic        fetch_force_slope;
    logic [28:0] fetch_left;
    logic [28:0] fetch_right;
    logic        fetch_negative;
    logic [28:0] fetch_yt;
    logic [27:0] fetch_dy;
    logic [7:0]  fetch_index;
    logic        fetch_vertical;
    logic        fetch_diagonal;
    logic        fetch_steep;
    logic        sign_valid;
    logic [3:0]  sign_position;
    logic        sign_right;
    logic        exact_valid;
    logic [3:0]  exact_position;
    logic        exact_right;
    logic        replay_valid;
    logic [3:0]  replay_position;
    logic        order_waiting;
    logic [15:0] sign_keep;
    logic [15:0] exact_keep;
    logic [15:0] keep_now;

    // The lowest pending position and its slot are registered with the
    // pending mask, so only flops select the wide slot read.
    always_comb begin
        pending_next = serial_pending;
        if (range_fire) begin
            pending_next = range_open;
        end else if (issue_fire && !replay_pending) begin
            pending_next[pending_position] = 1'b0;
        end
        pending_first = '0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (pending_next[i]) begin
                pending_first = 4'(i);
            end
        end
    end

    // A replay takes the issue slot ahead of the next pending position.
    // While no insertion is on the comparator the slot read fetches the
    // edge in the range stage, which the comparator needs if pairs remain.
    assign issue_valid    = replay_pending || (serial_busy && serial_pending != '0);
    assign issue_position = replay_pending ? replay_pending_position : pending_position;
    assign issue_slot     = !serial_busy ? range_slot : (replay_pending ? replay_slot : pending_slot);

    // The fetch register waits while the comparator's product is busy
    assign fetch_load = !fetch_valid || fetch_ready;
    assign issue_fire = issue_valid && fetch_load;

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else if (fetch_load) begin
            fetch_valid <= issue_valid;
        end
    end

    // slot read
    logic [28:0] read_left;
    logic [28:0] read_right;
    logic        read_negative;
    logic [28:0] read_yt;
    logic [27:0] read_dy;
    logic [7:0]  read_index;
    logic        read_vertical;
    logic        read_diagonal;
    logic        read_steep;

    assign read_left     = slot_left[issue_slot];
    assign read_right    = slot_right[issue_slot];
    assign read_negative = slot_negative[issue_slot];
    assign read_yt       = slot_yt[issue_slot];
    assign read_dy       = slot_dy[issue_slot];
    assign read_index    = slot_index[issue_slot];
    assign read_vertical = slot_vertical[issue_slot];
    assign read_diagonal = slot_diagonal[issue_slot];
    assign read_steep    = slot_steep[issue_slot];

    always_ff @(posedge sweep_clk) begin
        if (fetch_load) begin
            fetch_position    <= issue_position;
            fetch_force_slope <= replay_pending;
            fetch_left        <= read_left;
            fetch_right       <= read_right;
            fetch_negative    <= read_negative;
            fetch_yt          <= read_yt;
            fetch_dy          <= read_dy;
            fetch_index       <= read_index;
            fetch_vertical    <= read_vertical;
            fetch_diagonal    <= read_diagonal;
            fetch_steep       <= read_steep;
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (range_fire) begin
            new_left        <= read_left;
            new_right       <= read_right;
            new_dx_negative <= read_negative;
            new_yt          <= read_yt;
            new_dy          <= read_dy;
            new_index       <= read_index;
            new_vertical    <= read_vertical;
            new_diagonal    <= read_diagonal;
            new_steep       <= read_steep;
        end
    end

    frac_edge_order u_order (
        .clk                (sweep_clk),
        .rst_n              (rst_n),
        .active_valid       (fetch_valid),
        .active_ready       (fetch_ready),
        .active_position    (fetch_position),
        .active_force_slope (fetch_force_slope),
        .active_left        (fetch_left),
        .active_right       (fetch_right),
        .active_dx_negative (fetch_negative),
        .active_yt          (fetch_yt),
        .active_dy          (fetch_dy),
        .active_index       (fetch_index),
        .active_vertical    (fetch_vertical),
        .active_diagonal    (fetch_diagonal),
        .active_steep       (fetch_steep),
        .new_left           (new_left),
        .new_right          (new_right),
        .new_dx_negative    (new_dx_negative),
        .new_yt             (new_yt),
        .new_dy             (new_dy),
        .new_index          (new_index),
        .new_vertical       (new_vertical),
        .new_diagonal       (new_diagonal),
        .new_steep          (new_steep),
        .sign_valid         (sign_valid),
        .sign_position      (sign_position),
        .sign_right         (sign_right),
        .exact_valid        (exact_valid),
        .exact_position     (exact_position),
        .exact_right        (exact_right),
        .replay_valid       (replay_valid),
        .replay_position    (replay_position),
        .waiting            (order_waiting)
    );

    assign serial_waiting = fetch_valid || order_waiting;

    // An active edge that is not right of the new one keeps its place
    // together with every position before it.
    assign sign_keep  = sign_valid && !sign_right ? 16'hFFFF >> (4'd15 - sign_position) : 16'h0000;
    assign exact_keep = exact_valid && !exact_right ? 16'hFFFF >> (4'd15 - exact_position) : 16'h0000;
    assign keep_now   = serial_keep | sign_keep | exact_keep;

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            serial_busy    <= 1'b0;
            replay_pending <= 1'b0;
        end else begin
            if (range_fire && !range_settled) begin
                serial_busy <= 1'b1;
            end else if (serial_done) begin
                serial_busy <= 1'b0;
            end
            replay_pending <= replay_valid || (replay_pending && !issue_fire);
        end
    end

    // The range results are kept on every test, so only serial_busy waits
    // for the late settled term
    always_ff @(posedge sweep_clk) begin
        serial_pending   <= pending_next;
        pending_position <= pending_first;
        pending_slot     <= order_slot[pending_first];
        if (range_fire) begin
            serial_slot  <= range_slot;
            serial_left  <= range_left;
            serial_right <= range_right;
            serial_keep  <= range_keep;
        end else begin
            serial_keep <= keep_now;
        end
        if (replay_valid) begin
            replay_pending_position <= replay_position;
            replay_slot             <= order_slot[replay_position];
        end
    end

    // ------------------------------------------------------------------
    // X-order list
    // ------------------------------------------------------------------

    logic                  place;
    logic [15:0]           place_keep;
    logic [3:0]            place_slot;
    logic [11:0]            place_left;
    logic [11:0]            place_right;
    logic [15:0]           removed_match;
    logic [15:0]           removed_before;
    logic [15:0]           keep_below;
    logic [SLOTS-1:0][3:0] order_up;
    logic [SLOTS-1:0][3:0] order_down;
    logic [SLOTS-1:0][11:0] order_left_up;
    logic [SLOTS-1:0][11:0] order_left_down;
    logic [SLOTS-1:0][11:0] order_right_up;
    logic [SLOTS-1:0][11:0] order_right_down;

    assign place       = (range_fire && range_settled) || serial_done;
    assign place_keep  = serial_busy ? keep_now : range_keep;
    assign place_slot  = serial_busy ? serial_slot : range_slot;
    assign place_left  = serial_busy ? serial_left : range_left;
    assign place_right = serial_busy ? serial_right : range_right;

    // Entries move one place up on an insertion and down on a removal
    assign keep_below = {place_keep[14:0], 1'b1};
    assign order_up         = order_slot << 4;
    assign order_down       = order_slot >> 4;
    assign order_left_up    = order_left << 12;
    assign order_left_down  = order_left >> 12;
    assign order_right_up   = order_right << 12;
    assign order_right_down = order_right >> 12;

    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
            removed_match[i]  = order_slot[i] == end_slot[0];
            seen              = seen || removed_match[i];
            removed_before[i] = seen;
        end
    end

    // Data is chosen by registered state, so the late handshake terms only
    // enable the update
    always_ff @(posedge sweep_clk) begin
        for (int i = 0; i < SLOTS; i++) begin
            if ((place && !place_keep[i]) || (remove_head && removed_before[i])) begin
                if (phase == REMOVE) begin
                    order_slot[i]  <= order_down[i];
                    order_left[i]  <= order_left_down[i];
                    order_right[i] <= order_right_down[i];
                end else begin
                    order_slot[i]  <= keep_below[i] ? place_slot : order_up[i];
                    order_left[i]  <= keep_below[i] ? place_left : order_left_up[i];
                    order_right[i] <= keep_below[i] ? place_right : order_right_up[i];
                end
            end
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            active <= '0;
        end else if (finish) begin
            active <= '0;
        end else if (place) begin
            active <= active + 5'd1;
        end else if (remove_head) begin
            active <= active - 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // End list, ordered by ye
    // ------------------------------------------------------------------

    logic [15:0]           end_before;
    logic [15:0]           end_before_below;
    logic [SLOTS-1:0][8:0] end_ye_up;
    logic [SLOTS-1:0][3:0] end_slot_up;
    logic [SLOTS-1:0][8:0] end_ye_down;
    logic [SLOTS-1:0][3:0] end_slot_down;

    assign end_before_below = {end_before[14:0], 1'b1};
    assign end_ye_up        = end_ye << 9;
    assign end_slot_up      = end_slot << 4;
    assign end_ye_down      = end_ye >> 9;
    assign end_slot_down    = end_slot >> 4;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            end_before[i] = end_valid[i] && end_ye[i] <= edge_ye;
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            end_valid <= '0;
        end else if (finish) begin
            end_valid <= '0;
        end else if (take_edge) begin
            end_valid <= {end_valid[14:0], 1'b1};
        end else if (remove_head) begin
            end_valid <= {1'b0, end_valid[15:1]};
        end
    end

    always_ff @(posedge sweep_clk) begin
        for (int i = 0; i < SLOTS; i++) begin
            if ((take_edge && !end_before[i]) || remove_head) begin
                if (phase == REMOVE) begin
                    end_ye[i]   <= end_ye_down[i];
                    end_slot[i] <= end_slot_down[i];
                end else begin
                    end_ye[i]   <= end_before_below[i] ? edge_ye : end_ye_up[i];
                    end_slot[i] <= end_before_below[i] ? alloc_slot : end_slot_up[i];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Queue entries
    // ------------------------------------------------------------------

    logic [191:64] edge_entry;
    logic [191:64] slice_entry;
    logic [191:64] tile_entry;
    logic [4:0]   height;
    logic         last_slice;
    logic         out_load;

    assign height     = 5'(y_to - y);
    assign last_slice = edges_done && second_ye <= y_to && last_pair;

    assign edge_entry  = {2'b01, alloc_slot, edge_ys, edge_ye, edge_xa, edge_s, 6'd0};
    assign slice_entry = {2'b00, y[7:4], y[3:0], height, order_slot[{pair, 1'b0}], order_slot[{pair, 1'b1}], last_slice, 104'd0};
    assign tile_entry  = {2'b10, edge_tile, 108'd0};

    assign out_load = take_edge || emit_slice || write_tile;

    always_ff @(posedge sweep_clk) begin
        if (out_load) begin
            if (phase == EMIT) begin
                q_wr_data <= slice_entry;
            end else if (is_end_tile) begin
                q_wr_data <= tile_entry;
            end else begin
                q_wr_data <= edge_entry;
            end
        end
    end

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            q_wr_valid <= 1'b0;
            err_edges  <= 1'b0;
        end else begin
            if (out_free) begin
                q_wr_valid <= out_load;
            end
            err_edges <= drop_edge;
        end
    end

endmodule
