module voq_stale (
    input  logic [127:0] word,
    input  logic [1:0]   generation,
    input  logic [3:0]   epoch,
    input  logic [3:0]   limit,
    output logic [3:0]   stale
);

    // a slot that ends a two-slot descriptor takes the epoch of the header slot before it
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic       two_slot;
            logic [3:0] stamp;
            logic [3:0] age;
            logic       old;
            two_slot = i != 0 && !word[113 + i - 1];
            stamp    = two_slot ? word[24*(i-1) +: 4] : word[99:96];
            age      = epoch - stamp;
            old      = age >= limit;
            case (generation)
                2'd0:    stale[i] = limit != 4'd0 && old;
                2'd1:    stale[i] = limit != 4'd0 && (stamp <= epoch || old);
                default: stale[i] = limit != 4'd0;
            endcase
        end
    end

endmodule
