// =============================================================================
// dmap_capture.sv : 128-frame TIE capture memory
// =============================================================================

module dmap_capture #(
    parameter int CLIENTS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        sample_valid,
    input  logic [3:0]  sample_client,
    input  logic [31:0] sample_value,
    input  logic        arm_command,
    output logic        armed,
    output logic        running,
    output logic        done,
    input  logic        host_read_request,
    input  logic [3:0]  host_read_client,
    input  logic [6:0]  host_read_index,
    output logic        host_read_done,
    output logic [31:0] host_read_data
);

    localparam int FRAMES = 128;

    // =========================================================================
    // Input registers
    // =========================================================================

    // A capture starts with the first frame whose slot-0 edge comes after the
    // edge at which the CAP_ARM write takes effect. Client 0's sample of a
    // frame starts the frame here at the ninth edge after the frame's slot-0
    // edge, and the command is delayed by ARM_DELAY edges so that arm and
    // frame start meet here in the order of the write and the slot-0 edge.
    localparam int ARM_DELAY = 7;

    logic                 in_valid;
    logic [3:0]           in_client;
    logic [31:0]          in_value;
    logic [ARM_DELAY-1:0] arm_delay;
    logic                 in_arm;
    logic                 arm_in_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            arm_delay <= '0;
            in_arm    <= 1'b0;
        end else begin
            in_valid  <= sample_valid;
            arm_delay <= {arm_delay[ARM_DELAY-2:0], arm_command};
            in_arm    <= arm_delay[ARM_DELAY-1];
        end
    end

    assign arm_in_flight = (|arm_delay) | in_arm;

    always_ff @(posedge clk) begin
        in_client <= sample_client;
        in_value  <= sample_value;
    end

    // =========================================================================
    // Capture control
    // =========================================================================

    logic       armed_state;
    logic       running_state;
    logic       done_state;
    logic       frame_start;
    logic       last_frame;
    logic [6:0] frame_index;
    logic [6:0] sample_index;
    logic       capture_write;
    logic [1:0] memory_write;

    assign frame_start  = in_valid & (in_client == 4'd0);
    assign last_frame   = frame_index == 7'(FRAMES - 1);
    assign sample_index = frame_start ? (armed_state ? 7'd0 : frame_index + 7'd1) : frame_index;

    always_comb begin
        capture_write = 1'b0;
        if (in_valid & ~in_arm) begin
            if (frame_start) begin
                capture_write = armed_state | (running_state & ~last_frame);
            end else begin
                capture_write = running_state;
            end
        end
    end

    assign memory_write[0] = capture_write & ~in_client[0];
    assign memory_write[1] = capture_write & in_client[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_state   <= 1'b0;
            running_state <= 1'b0;
            done_state    <= 1'b0;
            frame_index   <= '0;
        end else if (in_arm) begin
            armed_state   <= 1'b1;
            running_state <= 1'b0;
            done_state    <= 1'b0;
        end else if (frame_start & armed_state) begin
            armed_state   <= 1'b0;
            running_state <= 1'b1;
            frame_index   <= '0;
        end else if (frame_start & running_state & last_frame) begin
            running_state <= 1'b0;
            done_state    <= 1'b1;
        end else if (frame_start & running_state) begin
            frame_index <= frame_index + 7'd1;
        end
    end

    // The status shows a CAP_ARM from the write on, while it is delayed.
    assign armed   = armed_state | arm_in_flight;
    assign running = running_state & ~arm_in_flight;
    assign done    = done_state & ~arm_in_flight;

    // =========================================================================
    // Host read issue
    // =========================================================================

    logic       host_pending;
    logic [3:0] host_client;
    logic [6:0] host_index;
    logic       host_issue;
    logic [2:0] host_stage;

    assign host_issue = host_pending & ~memory_write[host_client[0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending <= 1'b0;
            host_stage   <= '0;
        end else begin
            if (host_read_request) begin
                host_pending <= 1'b1;
            end else if (host_issue) begin
                host_pending <= 1'b0;
            end
            host_stage <= {host_stage[1:0], host_issue};
        end
    end

    always_ff @(posedge clk) begin
        if (host_read_request) begin
            host_client <= host_read_client;
            host_index  <= host_read_index;
        end
    end

    // =========================================================================
    // Memory registers
    // =========================================================================

    logic [1:0]  memory_enable;
    logic [1:0]  memory_write_enable;
    logic [8:0]  memory_address [2];
    logic [31:0] write_value;
    logic        write_high;
    logic        write_low;
    logic [8:0]  capture_address;
    logic [8:0]  host_address;

    assign capture_address = {in_client[3:1], sample_index[6:1]};
    assign host_address    = {host_client[3:1], host_index[6:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable       <= '0;
            memory_write_enable <= '0;
        end else begin
            for (int parity = 0; parity < 2; parity++) begin
                memory_enable[parity]       <= memory_write[parity] | (host_issue & (host_client[0] == 1'(parity)));
                memory_write_enable[parity] <= memory_write[parity];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int parity = 0; parity < 2; parity++) begin
            memory_address[parity] <= memory_write[parity] ? capture_address : host_address;
        end
        write_value <= in_value;
        write_high  <= sample_index[0];
        write_low   <= ~sample_index[0];
    end

    // =========================================================================
    // Capture memory
    // =========================================================================

    logic [63:0] read_data [2];

    dmap_sram_1p u_capture_sram_0 (
        .clk          (clk),
        .enable       (memory_enable[0]),
        .write_enable (memory_write_enable[0]),
        .address      (memory_address[0]),
        .write_data   ({write_value, write_value}),
        .write_mask   ({{32{write_high}}, {32{write_low}}}),
        .read_data    (read_data[0])
    );

    dmap_sram_1p u_capture_sram_1 (
        .clk          (clk),
        .enable       (memory_enable[1]),
        .write_enable (memory_write_enable[1]),
        .address      (memory_address[1]),
        .write_data   ({write_value, write_value}),
        .write_mask   ({{32{write_high}}, {32{write_low}}}),
        .read_data    (read_data[1])
    );

    // =========================================================================
    // Host read latch
    // =========================================================================

    logic        host_clk;
    logic [63:0] host_word;

    assign host_word = read_data[host_client[0]];

    dmap_clock_gate u_host_gate (
        .clk         (clk),
        .enable      (host_stage[2]),
        .test_enable (test_enable),
        .gated_clk   (host_clk)
    );

    always_ff @(posedge host_clk) begin
        host_read_data <= host_index[0] ? host_word[63:32] : host_word[31:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_read_done <= 1'b0;
        end else begin
            host_read_done <= host_stage[2];
        end
    end

endmodule
