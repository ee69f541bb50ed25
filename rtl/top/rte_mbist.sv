// ============================================================================
// rte_mbist.sv : March C- controller for all ten SRAMs
// ============================================================================

module rte_mbist (
    input  logic            clk,
    input  logic            rst_n,

    // Control and status
    input  logic            start,
    input  logic            done_clear,
    input  logic            pass_clear,
    output logic            busy,
    output logic            busy_next,
    output logic            done,
    output logic            pass,
    output logic [9:0]      fail,

    // Broadcast command
    output logic            mb_active,
    output logic            mb_bist_en,
    output logic            mb_men,
    output logic            mb_wen,
    output logic            mb_ren,
    output logic [7:0]      mb_addr,
    output logic            mb_din,
    output logic            mb_check,
    output logic            mb_expect,
    output logic            mb_clear,

    // Channel fail flags
    input  logic [3:0][1:0] channel_fail,

    // Tag memories
    input  logic            tags_idle,
    input  logic [31:0]     local_rdata,
    input  logic [31:0]     remote_rdata,
    output logic            tags_clear
);

    // Cycles of mb_active before the rising BIST_EN, and after the falling
    // one, where the channels' last compares also land
    localparam logic [3:0] SETTLE_CYCLES = 4'd4;
    localparam logic [3:0] DRAIN_CYCLES  = 4'd8;

    typedef enum logic [2:0] {
        ST_IDLE,
        ST_SETTLE,
        ST_ENTER,
        ST_MARCH,
        ST_LEAVE,
        ST_DRAIN
    } state_t;

    state_t     state;
    logic [3:0] wait_count;

    // ------------------------------------------------------------------------
    // March position: element, address and operation within the element
    // ------------------------------------------------------------------------

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0)
    logic [2:0] element;
    logic [7:0] address;
    logic       second;

    logic       element_down;
    logic       element_pair;
    logic       address_last;
    logic       march_last;

    logic [2:0] next_element;
    logic [7:0] next_address;
    logic       next_second;

    // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
    function automatic logic op_write(input logic [2:0] op_element, input logic op_second);
        return (op_element == 3'd0) || op_second;
    endfunction

    function automatic logic op_data(input logic [2:0] op_element, input logic op_second);
        return op_second ? op_element[0] : (op_element == 3'd2) || (op_element == 3'd4);
    endfunction

    assign element_pair = (element != 3'd0) && (element != 3'd5);
    assign element_down = (element == 3'd3) || (element == 3'd4);
    assign address_last = element_down ? (address == 8'd0) : (address == 8'd255);
    assign march_last   = (element == 3'd5) && address_last;

    always_comb begin
        next_element = element;
        next_address = address;
        next_second  = 1'b0;
        if (element_pair && !second) begin
            next_second = 1'b1;
        end else if (address_last) begin
            next_element = element + 3'd1;
            next_address = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
            next_address = element_down ? address - 8'd1 : address + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic finish;

    assign finish    = (state == ST_DRAIN) && (wait_count == DRAIN_CYCLES - 4'd1);
    assign busy_next = (busy && !finish) || (start && !busy);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= ST_IDLE;
            wait_count <= '0;
            element    <= '0;
            address    <= '0;
            second     <= 1'b0;
            busy       <= 1'b0;
            done       <= 1'b0;
            pass       <= 1'b0;
            tags_clear <= 1'b0;
            mb_active  <= 1'b0;
            mb_bist_en <= 1'b0;
            mb_men     <= 1'b0;
            mb_wen     <= 1'b0;
            mb_ren     <= 1'b0;
            mb_addr    <= '0;
            mb_din     <= 1'b0;
            mb_check   <= 1'b0;
            mb_expect  <= 1'b0;
            mb_clear   <= 1'b0;
        end else begin
            mb_clear   <= 1'b0;
            tags_clear <= 1'b0;

            if (done_clear) begin
                done <= 1'b0;
            end
            if (pass_clear) begin
                pass <= 1'b0;
            end

            unique case (state)
                ST_IDLE: begin
                    if (start) begin
                        busy       <= 1'b1;
                        done       <= 1'b0;
                        pass       <= 1'b0;
                        mb_active  <= 1'b1;
                        mb_clear   <= 1'b1;
                        wait_count <= '0;
                        state      <= ST_SETTLE;
                    end
                end

                // Both memory enables stay low in this cycle and the next,
                // around the rising BIST_EN.
                ST_SETTLE: begin
                    if (wait_count != SETTLE_CYCLES - 4'd1) begin
                        wait_count <= wait_count + 4'd1;
                    end else if (tags_idle) begin
                        mb_bist_en <= 1'b1;
                        element    <= '0;
                        address    <= '0;
                        second     <= 1'b0;
                        state      <= ST_ENTER;
                    end
                end

                ST_ENTER: begin
                    mb_men    <= 1'b1;
                    mb_wen    <= op_write(element, second);
                    mb_ren    <= !op_write(element, second);
                    mb_addr   <= address;
                    mb_din    <= op_data(element, second);
                    mb_check  <= !op_write(element, second);
                    mb_expect <= op_data(element, second);
                    state     <= ST_MARCH;
                end

                ST_MARCH: begin
                    if (march_last) begin
                        mb_men   <= 1'b0;
                        mb_wen   <= 1'b0;
                        mb_ren   <= 1'b0;
                        mb_check <= 1'b0;
                        state    <= ST_LEAVE;
                    end else begin
                        element   <= next_element;
                        address   <= next_address;
                        second    <= next_second;
                        mb_wen    <= op_write(next_element, next_second);
                        mb_ren    <= !op_write(next_element, next_second);
                        mb_addr   <= next_address;
                        mb_din    <= op_data(next_element, next_second);
                        mb_check  <= !op_write(next_element, next_second);
                        mb_expect <= op_data(next_element, next_second);
                    end
                end

                // Both memory enables stay low in this cycle and the next,
                // around the falling BIST_EN.
                ST_LEAVE: begin
                    mb_bist_en <= 1'b0;
                    wait_count <= '0;
                    state      <= ST_DRAIN;
                end

                ST_DRAIN: begin
                    if (!finish) begin
                        wait_count <= wait_count + 4'd1;
                    end else begin
                        busy       <= 1'b0;
                        done       <= 1'b1;
                        pass       <= (fail == '0);
                        mb_active  <= 1'b0;
                        tags_clear <= 1'b1;
                        state      <= ST_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Tag memory compare
    // ------------------------------------------------------------------------

    // The tag read data is registered beside each macro and compared one
    // cycle later, two cycles after the command.
    logic       check_1;
    logic       check_2;
    logic       expect_1;
    logic       expect_2;
    logic [1:0] tag_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_1  <= 1'b0;
            check_2  <= 1'b0;
            expect_1 <= 1'b0;
            expect_2 <= 1'b0;
            tag_fail <= '0;
        end else begin
            check_1  <= mb_check;
            check_2  <= check_1;
            expect_1 <= mb_expect;
            expect_2 <= expect_1;
            if (mb_clear) begin
                tag_fail <= '0;
            end else if (check_2) begin
                if (local_rdata != {32{expect_2}}) begin
                    tag_fail[0] <= 1'b1;
                end
                if (remote_rdata != {32{expect_2}}) begin
                    tag_fail[1] <= 1'b1;
                end
            end
        end
    end

    assign fail = {tag_fail, channel_fail};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Each check is armed only when every cycle it looks back on lies
    // after the release of the reset: a reset in mid-run clears BIST_EN and
    // the active flag together, and that change is not a switch.
    property switch_without_access;
        @(posedge clk) disable iff (!rst_n)
            ($past(rst_n) && (mb_bist_en != $past(mb_bist_en))) |-> (!mb_men && !$past(mb_men));
    endproperty
    assert property (switch_without_access);

    property active_before_switch;
        @(posedge clk) disable iff (!rst_n)
            ($past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) &&
             (mb_bist_en != $past(mb_bist_en))) |->
                (mb_active && $past(mb_active) && $past(mb_active, 2) && $past(mb_active, 3) && $past(mb_active, 4));
    endproperty
    assert property (active_before_switch);

    property active_after_switch;
        @(posedge clk) disable iff (!rst_n)
            ($past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) &&
             ($past(mb_bist_en, 4) != $past(mb_bist_en, 5))) |->
                (mb_active && $past(mb_active) && $past(mb_active, 2) && $past(mb_active, 3));
    endproperty
    assert property (active_after_switch);

endmodule
