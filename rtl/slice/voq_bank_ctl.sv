module voq_bank_ctl #(
    parameter int BANKS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 push,
    input  logic [10:0]          push_address,
    input  logic [127:0]         push_word,
    output logic [BANKS-1:0]     room_one,
    output logic [BANKS-1:0]     room_two,
    input  logic [BANKS-1:0]     read_enable,
    input  logic [8*BANKS-1:0]   read_row,
    output logic [128*BANKS-1:0] read_word
);

    // one block per bank, so that each macro keeps its bank number in its path
    if (BANKS > 0) begin : u_bank_0
        logic         macro_enable;
        logic         macro_write;
        logic [7:0]   macro_address;
        logic [127:0] macro_write_data;
        logic [127:0] macro_read_data;

        voq_write_buffer u_buffer (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .push             (push && push_address[10:8] == 3'd0),
            .push_row         (push_address[7:0]),
            .push_word        (push_word),
            .room_one         (room_one[0]),
            .room_two         (room_two[0]),
            .read_enable      (read_enable[0]),
            .read_row         (read_row[7:0]),
            .read_word        (read_word[127:0]),
            .macro_enable     (macro_enable),
            .macro_write      (macro_write),
            .macro_address    (macro_address),
            .macro_write_data (macro_write_data),
            .macro_read_data  (macro_read_data)
        );

        voq_sram_256x128 u_macro (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (macro_write),
            .address    (macro_address),
            .write_data (macro_write_data),
            .read_data  (macro_read_data)
        );
    end

    if (BANKS > 1) begin : u_bank_1
        logic         macro_enable;
        logic         macro_write;
        logic [7:0]   macro_address;
        logic [127:0] macro_write_data;
        logic [127:0] macro_read_data;

        voq_write_buffer u_buffer (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .push             (push && push_address[10:8] == 3'd1),
            .push_row         (push_address[7:0]),
            .push_word        (push_word),
            .room_one         (room_one[1]),
            .room_two         (room_two[1]),
            .read_enable      (read_enable[1]),
            .read_row         (read_row[15:8]),
            .read_word        (read_word[255:128]),
            .macro_enable     (macro_enable),
            .macro_write      (macro_write),
            .macro_address    (macro_address),
            .macro_write_data (macro_write_data),
            .macro_read_data  (macro_read_data)
        );

        voq_sram_256x128 u_macro (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (macro_write),
            .address    (macro_address),
            .write_data (macro_write_data),
            .read_data  (macro_read_data)
        );
    end

    if (BANKS > 2) begin : u_bank_2
        logic         macro_enable;
        logic         macro_write;
        logic [7:0]   macro_address;
        logic [127:0] macro_write_data;
        logic [127:0] macro_read_data;

        voq_write_buffer u_buffer (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .push             (push && push_address[10:8] == 3'd2),
            .push_row         (push_address[7:0]),
            .push_word        (push_word),
            .room_one         (room_one[2]),
            .room_two         (room_two[2]),
            .read_enable      (read_enable[2]),
            .read_row         (read_row[23:16]),
            .read_word        (read_word[383:256]),
            .macro_enable     (macro_enable),
            .macro_write      (macro_write),
            .macro_address    (macro_address),
            .macro_write_data (macro_write_data),
            .macro_read_data  (macro_read_data)
        );

        voq_sram_256x128 u_macro (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (macro_write),
            .address    (macro_address),
            .write_data (macro_write_data),
            .read_data  (macro_read_data)
        );
    end

    if (BANKS > 3) begin : u_bank_3
        logic         macro_enable;
        logic         macro_write;
        logic [7:0]   macro_address;
        logic [127:0] macro_write_data;
        logic [127:0] macro_read_data;

        voq_write_buffer u_buffer (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .push             (push && push_address[10:8] == 3'd3),
            .push_row         (push_address[7:0]),
            .push_word        (push_word),
            .room_one         (room_one[3]),
            .room_two         (room_two[3]),
            .read_enable      (read_enable[3]),
            .read_row         (read_row[31:24]),
            .read_word        (read_word[511:384]),
            .macro_enable     (macro_enable),
            .macro_write      (macro_write),
            .macro_address    (macro_address),
            .macro_write_data (macro_write_data),
            .macro_read_data  (macro_read_data)
        );

        voq_sram_256x128 u_macro (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (macro_write),
            .address    (macro_address),
            .write_data (macro_write_data),
            .read_data  (macro_read_data)
        );
    end

    if (BANKS > 4) begin : u_bank_4
        logic         macro_enable;
        logic         macro_write;
        logic [7:0]   macro_address;
        logic [127:0] macro_write_data;
        logic [127:0] macro_read_data;

        voq_write_buffer u_buffer (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .push             (push && push_address[10:8] == 3'd4),
            .push_row         (push_address[7:0]),
            .push_word        (push_word),
            .room_one         (room_one[4]),
            .room_two         (room_two[4]),
            .read_enable      (read_enable[4]),
            .read_row         (read_row[39:32]),
            .read_word        (read_word[639:512]),
            .macro_enable     (macro_enable),
            .macro_write      (macro_write),
            .macro_address    (macro_address),
            .macro_write_data (macro_write_data),
            .macro_read_data  (macro_read_data)
        );

        voq_sram_256x128 u_macro (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (macro_write),
            .address    (macro_address),
            .write_data (macro_write_data),
            .read_data  (macro_read_data)
        );
    end

endmodule
