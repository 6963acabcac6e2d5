// Data bank of a slot.
module rob_bank_map (
    input  wire [7:0] slot,
    output wire [1:0] bank
);

    // The low two bits pick the bank within each group of four slots, so allocation order covers all four
    // banks. The offset of each group comes from a table chosen so that no four slots in a row at any stride
    // from 1 to 16 share a bank: a row-hit run from interleaved requesters then never queues its writes behind
    // its own release reads for long.
    reg [1:0] offset;

    always @(*) begin
        case (slot[5:2])
            4'd0:  offset = 2'd3;
            4'd1:  offset = 2'd2;
            4'd2:  offset = 2'd3;
            4'd3:  offset = 2'd1;
            4'd4:  offset = 2'd1;
            4'd5:  offset = 2'd1;
            4'd6:  offset = 2'd2;
            4'd7:  offset = 2'd0;
            4'd8:  offset = 2'd2;
            4'd9:  offset = 2'd0;
            4'd10: offset = 2'd1;
            4'd11: offset = 2'd0;
            4'd12: offset = 2'd1;
            4'd13: offset = 2'd1;
            4'd14: offset = 2'd3;
            default: offset = 2'd3;
        endcase
    end

    assign bank = slot[1:0] ^ offset ^ {1'b0, slot[6]};

endmodule
