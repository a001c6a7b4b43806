package attn_tb_pkg;

    // accumulator width of the tiles as the top instantiates them
    localparam int ACC_WIDTH = 36;
    localparam int SUM_WIDTH = ACC_WIDTH - 8;
    localparam int ROWS = 4;
    localparam int COLUMNS = 64;
    localparam int BEATS = 16;

    localparam longint unsigned SUM_MASK = (64'd1 << SUM_WIDTH) - 1;

    // interpolation points and reciprocal seeds from their formulas
    function automatic int interp_point(int index);
        real exact;
        exact = 4096.0 * (2.0 ** (real'(index) / 32.0));
        return int'($floor(exact + 0.5));
    endfunction

    function automatic int recip_seed(int index);
        // round(32768 / (64.5 + i)) half up, in integers
        int denominator;
        denominator = 129 + 2 * index;
        return (2 * 65536 + denominator) / (2 * denominator);
    endfunction

    function automatic longint wrap_signed(longint value, int bits);
        return (value <<< (64 - bits)) >>> (64 - bits);
    endfunction

    function automatic int msb_index(longint unsigned value);
        int index;
        index = 0;
        for (int bit_index = 0; bit_index < 64; bit_index++)
            if (value[bit_index])
                index = bit_index;
        return index;
    endfunction

    function automatic int signed_byte(logic [7:0] value);
        return int'($signed(value));
    endfunction

    // row state of one query row across all 64 columns
    typedef struct {
        int     running_max;
        longint acc [COLUMNS];
        longint unsigned total;
    } row_state_t;

    function automatic void model_key(ref row_state_t state, input logic [15:0] score,
                                      input logic [511:0] values, input bit first);
        int exponent, fraction, new_max, rise, shift, clamp, index, offset, interp, weight;
        exponent = signed_byte(score[15:8]);
        fraction = int'(score[7:0]);
        if (first) begin
            new_max = exponent;
            rise = 0;
            shift = 0;
        end else begin
            new_max = (exponent > state.running_max) ? exponent : state.running_max;
            rise = new_max - state.running_max;
            shift = new_max - exponent;
        end
        clamp = (rise > ACC_WIDTH - 1) ? ACC_WIDTH - 1 : rise;
        index = fraction >> 3;
        offset = fraction & 7;
        interp = interp_point(index) + (((interp_point(index + 1) - interp_point(index)) * offset) >> 3);
        weight = (shift >= 13) ? 0 : (interp >> shift);
        for (int column = 0; column < COLUMNS; column++) begin
            longint term, base;
            term = longint'(weight) * longint'(signed_byte(values[8 * column +: 8]));
            base = first ? 64'sd0 : (state.acc[column] >>> clamp);
            state.acc[column] = wrap_signed(base + term, ACC_WIDTH);
        end
        if (first)
            state.total = longint'(weight) & SUM_MASK;
        else
            state.total = ((state.total >> clamp) + longint'(weight)) & SUM_MASK;
        state.running_max = new_max;
    endfunction

    function automatic longint unsigned reciprocal(longint unsigned total, output int leading);
        longint unsigned normal, mantissa, seed, product, error, refined;
        leading = (total == 0) ? 0 : msb_index(total);
        normal = (total << (SUM_WIDTH - 1 - leading)) & SUM_MASK;
        mantissa = normal >> (SUM_WIDTH - 16);
        seed = longint'(recip_seed(int'((mantissa >> 9) & 63)));
        product = mantissa * seed;
        error = ((64'd1 << 25) - product) & ((64'd1 << 26) - 1);
        refined = seed * error;
        return (refined >> 17) & 16'hFFFF;
    endfunction

    function automatic logic [15:0] quotient(longint acc, longint unsigned recip, int leading);
        bit sign;
        longint unsigned magnitude, product, mantissa, sticky_mask;
        int top, exponent;
        bit guard, sticky;
        sign = (acc < 0);
        magnitude = sign ? longint'(-acc) : longint'(acc);
        product = magnitude * recip;
        if (product == 0)
            return 16'h0000;
        top = msb_index(product);
        mantissa = (product >> (top - 7)) & 8'hFF;
        guard = product[top - 8];
        sticky_mask = (64'd1 << (top - 8)) - 1;
        sticky = (product & sticky_mask) != 0;
        exponent = top - leading + 111;
        if (guard && (sticky || mantissa[0])) begin
            mantissa = mantissa + 1;
            if (mantissa == 256) begin
                mantissa = 128;
                exponent = exponent + 1;
            end
        end
        return {sign, exponent[7:0], mantissa[6:0]};
    endfunction

endpackage
