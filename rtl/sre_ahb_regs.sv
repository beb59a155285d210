// AHB-Lite front end with the identity, status and interrupt registers
module sre_ahb_regs (
    input  logic        HCLK,
    input  logic        HRESETn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic        ahb_htrans_active,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [3:0]  ahb_hwdata_low,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        irq,

    // address and data phase
    output logic        read_request,
    output logic [9:0]  read_address,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [3:0]  access_lanes,
    input  logic [31:0] config_read_data,
    input  logic [31:0] status_read_data,

    // state and events
    input  logic        copy_busy,
    input  logic        core_running,
    input  logic        core_is_ready,
    input  logic        envelope,
    input  logic        frame_done_event,
    input  logic        solver_reject_event,
    input  logic        frame_dropped_event,
    input  logic        envelope_event
);

    localparam logic [31:0] ID_VALUE = 32'h53524501;

    localparam logic [9:0] ID_ADDRESS         = 10'h000;
    localparam logic [9:0] STATUS_ADDRESS     = 10'h002;
    localparam logic [9:0] IRQ_STATUS_ADDRESS = 10'h003;
    localparam logic [9:0] IRQ_ENABLE_ADDRESS = 10'h004;

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

    // address phase
    logic       transfer;
    logic [3:0] lanes;
    logic       phase_valid;
    logic       phase_write;

    assign transfer     = ahb_hsel && ahb_hready && ahb_htrans_active;
    assign read_request = transfer && !ahb_hwrite;
    assign read_address = ahb_haddr[11:2];

    always_comb begin
        case (ahb_hsize)
            3'd0:    lanes = 4'b0001 << ahb_haddr[1:0];
            3'd1:    lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
            default: lanes = 4'b1111;
        endcase
    end

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            phase_valid    <= 1'b0;
            phase_write    <= 1'b0;
            access_address <= 10'd0;
            access_lanes   <= 4'd0;
        end else begin
            phase_valid <= transfer;
            if (transfer) begin
                phase_write    <= ahb_hwrite;
                access_address <= ahb_haddr[11:2];
                access_lanes   <= lanes;
            end
        end
    end

    assign access_write = phase_valid && phase_write;

    // interrupts
    logic [3:0] irq_status;
    logic [3:0] irq_enable;
    logic [3:0] irq_set;
    logic [3:0] irq_clear;

    assign irq_set = {envelope_event, frame_dropped_event, solver_reject_event, frame_done_event};

    always_comb begin
        irq_clear = 4'd0;
        if (access_write && access_address == IRQ_STATUS_ADDRESS && access_lanes[0]) begin
            irq_clear = ahb_hwdata_low;
        end
    end

    // An event in the cycle of a write-one-to-clear wins, so no event is lost.
    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq        <= |(irq_status & irq_enable);
            if (access_write && access_address == IRQ_ENABLE_ADDRESS && access_lanes[0]) begin
                irq_enable <= ahb_hwdata_low;
            end
        end
    end

    // read data, selected in the address phase
    logic select_id;
    logic select_status;
    logic select_irq_status;
    logic select_irq_enable;

    always_ff @(posedge HCLK or negedge HRESETn) begin
        if (!HRESETn) begin
            select_id         <= 1'b0;
            select_status     <= 1'b0;
            select_irq_status <= 1'b0;
            select_irq_enable <= 1'b0;
        end else begin
            select_id         <= read_request && read_address == ID_ADDRESS;
            select_status     <= read_request && read_address == STATUS_ADDRESS;
            select_irq_status <= read_request && read_address == IRQ_STATUS_ADDRESS;
            select_irq_enable <= read_request && read_address == IRQ_ENABLE_ADDRESS;
        end
    end

    always_comb begin
        ahb_hrdata = config_read_data | status_read_data;
        if (select_id) begin
            ahb_hrdata = ahb_hrdata | ID_VALUE;
        end
        if (select_status) begin
            ahb_hrdata[3:0] = ahb_hrdata[3:0] | {envelope, core_is_ready, copy_busy, !core_running};
        end
        if (select_irq_status) begin
            ahb_hrdata[3:0] = ahb_hrdata[3:0] | irq_status;
        end
        if (select_irq_enable) begin
            ahb_hrdata[3:0] = ahb_hrdata[3:0] | irq_enable;
        end
    end

endmodule
