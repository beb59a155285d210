// Reference model of the rectification, residual and solver arithmetic
package sre_model_pkg;

    // sizes, with the lane count of the design under test
`ifdef SRE_LANES
    parameter int LANES = `SRE_LANES;
`else
    parameter int LANES = 48;
`endif
    parameter int PASSES = 96 / LANES;
    parameter int PASSES_RUN = (PASSES < 4) ? PASSES : 4;
    parameter int SEARCH_RANGE = PASSES_RUN * LANES;
    parameter int WIDTH = 752;
    parameter int STRIP_WIDTH = 16;
    parameter int STRIPS = 47;
    parameter int REACH = 4;
    parameter int MAX_COST = 4095;
    parameter int CLAMP_LIMIT = 24'hffffff;

    // envelope limits as the nearest FP32 values, radians
    parameter real ENVELOPE_ROLL = 0.0031999999191612005;
    parameter real ENVELOPE_YAW = 0.0063999998383224010;
    parameter real ENVELOPE_PITCH = 0.0027000000700354576;
    parameter real PITCH_LIMIT = 0.050000000745058060;

    // solver status bits
    parameter int STATUS_APPLIED = 0;
    parameter int STATUS_LOW_COUNT = 1;
    parameter int STATUS_LOW_PIVOT = 2;
    parameter int STATUS_NOT_FINITE = 3;
    parameter int STATUS_DEFERRED = 4;
    parameter int STATUS_STEP_CLAMPED = 5;
    parameter int STATUS_ANGLE_CLAMPED = 6;
    parameter int STATUS_ENVELOPE = 7;

    typedef logic signed [47:0] fixed_t;
    typedef logic [287:0] homography_t;

    typedef struct {
        fixed_t u0;
        fixed_t du0;
        fixed_t ddu;
        fixed_t v0;
        fixed_t dv0;
        fixed_t ddv;
    } coef_t;

    typedef struct {
        real roll;
        real pitch;
        real yaw;
    } angles_t;

    typedef struct {
        int row;
        int strip;
        int texture;
        bit textured;
        bit accepted;
        int cost;
        int disparity;
        int k;
        int cost_minus;
        int cost_plus;
        int value;
    } strip_result_t;

    typedef struct {
        bit calib_enable;
        int focal_q4;
        int cx_q4;
        int cy_q4;
        real focal;
        real cx;
        real cy;
        real damping;
        real epsilon;
        real pivot_min;
        real max_step;
        int min_residuals;
    } solver_config_t;

    typedef struct {
        angles_t angles;
        logic [7:0] status;
        int count;
        real step[3];
        real pivot[3];
        longint jtj[6];
        longint jte[3];
    } solve_result_t;

    // One camera frame, or one rectified frame, of 752 columns
    class sre_image;
        int rows;
        bit [7:0] pixel[];

        function new(int image_rows);
            rows = image_rows;
            pixel = new[image_rows * WIDTH];
        endfunction

        function bit [7:0] get(int x, int y);
            return pixel[y * WIDTH + x];
        endfunction

        function void set(int x, int y, bit [7:0] value);
            pixel[y * WIDTH + x] = value;
        endfunction
    endclass

    // FP32 conversions
    function automatic real fp32_to_real(logic [31:0] bits);
        logic [10:0] exponent;

        if (bits[30:23] == 8'h00) begin
            if (bits[31]) begin
                return -(real'(bits[22:0]) * (2.0 ** -149));
            end
            return real'(bits[22:0]) * (2.0 ** -149);
        end
        if (bits[30:23] == 8'hff) begin
            return $bitstoreal({bits[31], 11'h7ff, bits[22:0], 29'h0});
        end
        exponent = 11'(int'(bits[30:23]) - 127 + 1023);
        return $bitstoreal({bits[31], exponent, bits[22:0], 29'h0});
    endfunction

    function automatic logic [31:0] real_to_fp32(real value);
        logic [63:0] bits;
        logic sign;
        int exponent;
        int shift;
        logic [53:0] mantissa;
        logic [53:0] kept;
        logic [53:0] rest;
        logic [53:0] half;

        bits = $realtobits(value);
        sign = bits[63];
        if (bits[62:52] == 11'h7ff) begin
            return {sign, 8'hff, (bits[51:0] != 0) ? 23'h400000 : 23'h0};
        end
        if (bits[62:52] == 11'h000) begin
            return {sign, 31'h0};
        end
        exponent = int'(bits[62:52]) - 1023 + 127;
        mantissa = {2'b01, bits[51:0]};

        // a result below the normal range keeps fewer mantissa bits
        shift = 29;
        if (exponent <= 0) begin
            shift = 29 + 1 - exponent;
        end
        if (shift > 54) begin
            return {sign, 31'h0};
        end
        kept = mantissa >> shift;
        rest = mantissa & ((54'h1 << shift) - 1);
        half = 54'h1 << (shift - 1);
        if (rest > half || (rest == half && kept[0])) begin
            kept = kept + 1;
        end

        if (exponent <= 0) begin
            // denormal, or rounded up into the smallest normal
            return {sign, 31'(kept)};
        end
        if (kept[24]) begin
            kept = kept >> 1;
            exponent = exponent + 1;
        end
        if (exponent >= 255) begin
            return {sign, 8'hff, 23'h0};
        end
        return {sign, 8'(exponent), kept[22:0]};
    endfunction

    function automatic bit is_finite(real value);
        logic [63:0] bits;

        bits = $realtobits(value);
        return bits[62:52] != 11'h7ff;
    endfunction

    function automatic real q12_4_to_real(logic [15:0] value);
        return real'(value) / 16.0;
    endfunction

    function automatic real absolute(real value);
        return (value < 0.0) ? -value : value;
    endfunction

    // Homography entries and their fixed formats
    function automatic logic signed [31:0] entry(homography_t h, int i);
        return h[32 * i +: 32];
    endfunction

    function automatic int fraction_bits(int i);
        if (i == 2 || i == 5) begin
            return 20;
        end
        if (i == 6 || i == 7) begin
            return 40;
        end
        return 30;
    endfunction

    function automatic real entry_real(homography_t h, int i);
        return real'(entry(h, i)) / (2.0 ** fraction_bits(i));
    endfunction

    // Source coordinate of a rectified pixel, in double precision
    function automatic void project(homography_t h, real x, real y, output real u, output real v);
        real num_u;
        real num_v;
        real den;

        num_u = entry_real(h, 0) * x + entry_real(h, 1) * y + entry_real(h, 2);
        num_v = entry_real(h, 3) * x + entry_real(h, 4) * y + entry_real(h, 5);
        den = entry_real(h, 6) * x + entry_real(h, 7) * y + entry_real(h, 8);
        u = num_u / den;
        v = num_v / den;
    endfunction

    typedef real matrix_t[3][3];

    // Models of the row coefficients, remap, residual array and homography build
    class sre_model;

        // Row coefficients
        static function logic signed [127:0] floor_divide(logic signed [127:0] num, logic signed [127:0] den);
            logic signed [127:0] quotient;

            quotient = num / den;
            if ((num % den) != 0 && ((num < 0) != (den < 0))) begin
                quotient = quotient - 1;
            end
            return quotient;
        endfunction

        static function fixed_t row_point(homography_t h, int row_entry, int x, int y);
            logic signed [127:0] num;
            logic signed [127:0] den;
            logic signed [127:0] quotient;

            num = 128'(entry(h, row_entry)) * x + 128'(entry(h, row_entry + 1)) * y + (128'(entry(h, row_entry + 2)) <<< 10);
            den = 128'(entry(h, 6)) * x + 128'(entry(h, 7)) * y + (128'(entry(h, 8)) <<< 10);
            quotient = floor_divide(num <<< 46, den);
            return quotient[47:0];
        endfunction

        static function void quadratic_fit(fixed_t p0, fixed_t p1, fixed_t p2, output fixed_t start, output fixed_t step, output fixed_t change);
            logic signed [63:0] c2;
            logic signed [63:0] first;
            logic signed [63:0] bend;

            c2 = 64'(p2) - 2 * 64'(p1) + 64'(p0);
            first = (64'(p1) - 64'(p0)) >>> 9;
            bend = (c2 * 511) >>> 19;
            start = p0;
            step = 48'(first - bend);
            change = 48'(c2 >>> 18);
        endfunction

        static function coef_t row_coefficients(homography_t h, int y);
            coef_t c;

            quadratic_fit(row_point(h, 0, 0, y), row_point(h, 0, 512, y), row_point(h, 0, 1024, y), c.u0, c.du0, c.ddu);
            quadratic_fit(row_point(h, 3, 0, y), row_point(h, 3, 512, y), row_point(h, 3, 1024, y), c.v0, c.dv0, c.ddv);
            return c;
        endfunction

        // Remap of one output row, with its clamp counts
        static function void remap_row(sre_image source, homography_t h, int y, int rows, sre_image rectified, inout int reach_clamps, inout int edge_clamps);
            coef_t c;
            fixed_t u;
            fixed_t v;
            fixed_t du;
            fixed_t dv;
            fixed_t last_column;
            fixed_t last_row;
            int low;
            int high;
            int iu;
            int iv;
            int fu;
            int fv;
            int iu_next;
            int iv_next;
            int sum;
            bit at_edge;
            bit at_reach;

            c = row_coefficients(h, y);
            low = (y - REACH < 0) ? 0 : y - REACH;
            high = (y + REACH > rows - 1) ? rows - 1 : y + REACH;
            last_column = fixed_t'(WIDTH - 1) <<< 36;
            last_row = fixed_t'(rows - 1) <<< 36;
            u = c.u0;
            v = c.v0;
            du = c.du0;
            dv = c.dv0;

            for (int x = 0; x < WIDTH; x++) begin
                // clamp counts
                at_edge = (u < 0) || (u > last_column) || (v < 0) || (v > last_row);
                at_reach = (v < (fixed_t'(y - REACH) <<< 36)) || (v > (fixed_t'(y + REACH) <<< 36));
                if (at_edge && edge_clamps < CLAMP_LIMIT) begin
                    edge_clamps++;
                end
                if (at_reach && reach_clamps < CLAMP_LIMIT) begin
                    reach_clamps++;
                end

                // clamped integer and fraction parts
                if (u < 0) begin
                    iu = 0;
                    fu = 0;
                end else if (u >= last_column) begin
                    iu = WIDTH - 1;
                    fu = 0;
                end else begin
                    iu = int'(u >>> 36);
                    fu = int'(u[35:30]);
                end
                if (v < (fixed_t'(low) <<< 36)) begin
                    iv = low;
                    fv = 0;
                end else if (v >= (fixed_t'(high) <<< 36)) begin
                    iv = high;
                    fv = 0;
                end else begin
                    iv = int'(v >>> 36);
                    fv = int'(v[35:30]);
                end

                // 2x2 fetch and blend
                iu_next = (iu == WIDTH - 1) ? iu : iu + 1;
                iv_next = (iv == high) ? iv : iv + 1;
                sum = (64 - fu) * (64 - fv) * source.get(iu, iv);
                sum += fu * (64 - fv) * source.get(iu_next, iv);
                sum += (64 - fu) * fv * source.get(iu, iv_next);
                sum += fu * fv * source.get(iu_next, iv_next);
                rectified.set(x, y, 8'((sum + 2048) >> 12));

                // second-order step
                u = u + du;
                du = du + c.ddu;
                v = v + dv;
                dv = dv + c.ddv;
            end
        endfunction

        // Residuals of every strip of left row r
        static function int truncated_quotient(int num, int den);
            int magnitude;

            magnitude = ((num < 0) ? -num : num) / den;
            return (num < 0) ? -magnitude : magnitude;
        endfunction

        static function void fit_strip(inout strip_result_t result);
            int denom;
            int fraction;

            denom = result.cost_minus - 2 * result.cost + result.cost_plus;
            result.accepted = result.textured && result.k >= -1 && result.k <= 1 && denom > 0;
            result.value = 0;
            if (result.accepted) begin
                fraction = truncated_quotient(256 * (result.cost_minus - result.cost_plus), 2 * denom);
                if (fraction > 128) begin
                    fraction = 128;
                end
                if (fraction < -128) begin
                    fraction = -128;
                end
                result.value = 256 * result.k + fraction;
            end
        endfunction

        // partial_range gives a second answer for a search cut short, so a test can tell them apart
        static function void row_residuals(sre_image left, sre_image right, int r, int texture_gate, int partial_range, inout strip_result_t results[$], inout int partial_accepted);
            int left_row[WIDTH];
            int right_rows[5][WIDTH];
            int costs[5];
            strip_result_t best;
            strip_result_t partial;
            int column;

            for (int x = 0; x < WIDTH; x++) begin
                left_row[x] = left.get(x, r);
                for (int k = -2; k <= 2; k++) begin
                    right_rows[k + 2][x] = right.get(x, r + k);
                end
            end

            for (int strip = 0; strip < STRIPS; strip++) begin
                column = STRIP_WIDTH * strip;
                best.row = r;
                best.strip = strip;
                best.texture = 0;
                for (int i = 0; i < STRIP_WIDTH - 1; i++) begin
                    best.texture += (left_row[column + i + 1] > left_row[column + i]) ? left_row[column + i + 1] - left_row[column + i] : left_row[column + i] - left_row[column + i + 1];
                end
                best.textured = best.texture >= texture_gate;
                best.cost = MAX_COST + 1;
                best.disparity = 0;
                best.k = 0;
                best.cost_minus = MAX_COST;
                best.cost_plus = MAX_COST;
                partial = best;

                // argmin, ties to the lower disparity and then the lower k
                for (int disparity = 0; disparity < SEARCH_RANGE; disparity++) begin
                    if (disparity == partial_range) begin
                        partial = best;
                    end
                    for (int k = 0; k < 5; k++) begin
                        if (column - disparity < 0) begin
                            costs[k] = MAX_COST;
                        end else begin
                            costs[k] = 0;
                            for (int i = 0; i < STRIP_WIDTH; i++) begin
                                int difference;

                                difference = left_row[column + i] - right_rows[k][column - disparity + i];
                                costs[k] += (difference < 0) ? -difference : difference;
                            end
                        end
                    end
                    for (int k = 0; k < 5; k++) begin
                        if (costs[k] < best.cost) begin
                            best.cost = costs[k];
                            best.disparity = disparity;
                            best.k = k - 2;
                            best.cost_minus = (k == 0) ? MAX_COST : costs[k - 1];
                            best.cost_plus = (k == 4) ? MAX_COST : costs[k + 1];
                        end
                    end
                end
                if (partial_range >= SEARCH_RANGE) begin
                    partial = best;
                end

                fit_strip(best);
                fit_strip(partial);
                if (partial.accepted) begin
                    partial_accepted++;
                end
                results.push_back(best);
            end
        endfunction

        // Rotation and homography build
        static function real poly_sin(real a);
            return a - a * a * a / 6.0;
        endfunction

        static function real poly_cos(real a);
            return 1.0 - a * a / 2.0 + a * a * a * a / 24.0;
        endfunction

        static function matrix_t multiply(matrix_t a, matrix_t b);
            matrix_t c;

            for (int i = 0; i < 3; i++) begin
                for (int j = 0; j < 3; j++) begin
                    c[i][j] = a[i][0] * b[0][j] + a[i][1] * b[1][j] + a[i][2] * b[2][j];
                end
            end
            return c;
        endfunction

        // Rz(roll) Rx(pitch) Ry(yaw); exact selects sin and cos over the polynomials
        static function matrix_t rotation(angles_t a, bit exact);
            matrix_t rz;
            matrix_t rx;
            matrix_t ry;
            real s;
            real c;

            s = exact ? $sin(a.roll) : poly_sin(a.roll);
            c = exact ? $cos(a.roll) : poly_cos(a.roll);
            rz = '{'{c, -s, 0.0}, '{s, c, 0.0}, '{0.0, 0.0, 1.0}};
            s = exact ? $sin(a.pitch) : poly_sin(a.pitch);
            c = exact ? $cos(a.pitch) : poly_cos(a.pitch);
            rx = '{'{1.0, 0.0, 0.0}, '{0.0, c, -s}, '{0.0, s, c}};
            s = exact ? $sin(a.yaw) : poly_sin(a.yaw);
            c = exact ? $cos(a.yaw) : poly_cos(a.yaw);
            ry = '{'{c, 0.0, s}, '{0.0, 1.0, 0.0}, '{-s, 0.0, c}};
            return multiply(multiply(rz, rx), ry);
        endfunction

        static function matrix_t camera_homography(angles_t a, real focal, real cx, real cy, bit exact);
            matrix_t k;
            matrix_t k_inverse;

            k = '{'{focal, 0.0, cx}, '{0.0, focal, cy}, '{0.0, 0.0, 1.0}};
            k_inverse = '{'{1.0 / focal, 0.0, -cx / focal}, '{0.0, 1.0 / focal, -cy / focal}, '{0.0, 0.0, 1.0}};
            return multiply(multiply(k, rotation(a, exact)), k_inverse);
        endfunction

        static function homography_t to_fixed(matrix_t m);
            homography_t h;
            real scaled;

            for (int i = 0; i < 9; i++) begin
                scaled = m[i / 3][i % 3] * (2.0 ** fraction_bits(i));
                h[32 * i +: 32] = 32'(longint'(scaled));
            end
            return h;
        endfunction

        // Both homographies, with the common vertical offset removed
        static function void build_homographies(angles_t left, angles_t right, real focal, real cx, real cy, output homography_t h_left, output homography_t h_right);
            matrix_t m_left;
            matrix_t m_right;
            real v_left;
            real v_right;
            real offset;

            m_left = camera_homography(left, focal, cx, cy, 0);
            m_right = camera_homography(right, focal, cx, cy, 0);
            v_left = (m_left[1][0] * cx + m_left[1][1] * cy + m_left[1][2]) / (m_left[2][0] * cx + m_left[2][1] * cy + m_left[2][2]);
            v_right = (m_right[1][0] * cx + m_right[1][1] * cy + m_right[1][2]) / (m_right[2][0] * cx + m_right[2][1] * cy + m_right[2][2]);
            offset = (v_left + v_right) / 2.0 - cy;
            for (int j = 0; j < 3; j++) begin
                m_left[1][j] = m_left[1][j] - offset * m_left[2][j];
                m_right[1][j] = m_right[1][j] - offset * m_right[2][j];
            end
            h_left = to_fixed(m_left);
            h_right = to_fixed(m_right);
        endfunction

        // Largest distance between the source coordinates of two homographies over a frame
        static function real homography_distance(homography_t a, homography_t b, int rows);
            real worst;
            real ua;
            real va;
            real ub;
            real vb;
            real x;
            real y;

            worst = 0.0;
            for (int i = 0; i < 9; i++) begin
                x = (WIDTH - 1) * (i % 3) / 2.0;
                y = (rows - 1) * (i / 3) / 2.0;
                project(a, x, y, ua, va);
                project(b, x, y, ub, vb);
                if (absolute(ua - ub) > worst) begin
                    worst = absolute(ua - ub);
                end
                if (absolute(va - vb) > worst) begin
                    worst = absolute(va - vb);
                end
            end
            return worst;
        endfunction

        // Largest error of the row coefficients against the exact homography, in pixels
        static function real row_fit_error(homography_t h, int y);
            coef_t c;
            fixed_t u;
            fixed_t v;
            fixed_t du;
            fixed_t dv;
            real worst;
            real exact_u;
            real exact_v;

            c = row_coefficients(h, y);
            u = c.u0;
            v = c.v0;
            du = c.du0;
            dv = c.dv0;
            worst = 0.0;
            for (int x = 0; x < WIDTH; x++) begin
                project(h, x, y, exact_u, exact_v);
                if (absolute(real'(u) / (2.0 ** 36) - exact_u) > worst) begin
                    worst = absolute(real'(u) / (2.0 ** 36) - exact_u);
                end
                if (absolute(real'(v) / (2.0 ** 36) - exact_v) > worst) begin
                    worst = absolute(real'(v) / (2.0 ** 36) - exact_v);
                end
                u = u + du;
                du = du + c.ddu;
                v = v + dv;
                dv = dv + c.ddv;
            end
            return worst;
        endfunction

    endclass

    // Envelope of the right angles against the left pitch
    function automatic bit outside_envelope(angles_t left, angles_t right);
        return absolute(right.roll) > ENVELOPE_ROLL || absolute(right.yaw) > ENVELOPE_YAW || absolute(right.pitch - left.pitch) > ENVELOPE_PITCH;
    endfunction

    function automatic real clamp(real value, real low, real high);
        if (value < low) begin
            return low;
        end
        if (value > high) begin
            return high;
        end
        return value;
    endfunction

    function automatic bit same_angles(angles_t a, angles_t b);
        return a.roll == b.roll && a.pitch == b.pitch && a.yaw == b.yaw;
    endfunction

    function automatic angles_t clamp_to_envelope(angles_t left, angles_t right);
        angles_t result;

        result.roll = clamp(right.roll, -ENVELOPE_ROLL, ENVELOPE_ROLL);
        result.pitch = clamp(right.pitch, left.pitch - ENVELOPE_PITCH, left.pitch + ENVELOPE_PITCH);
        result.yaw = clamp(right.yaw, -ENVELOPE_YAW, ENVELOPE_YAW);
        return result;
    endfunction

    // Angles of a load: roll and yaw of both cameras to the envelope, the left pitch to the
    // range of the polynomials and the right pitch to the left one
    function automatic bit load_angles(angles_t left, angles_t right, output angles_t left_clamped, output angles_t right_clamped);
        left_clamped.roll = clamp(left.roll, -ENVELOPE_ROLL, ENVELOPE_ROLL);
        left_clamped.pitch = clamp(left.pitch, -PITCH_LIMIT, PITCH_LIMIT);
        left_clamped.yaw = clamp(left.yaw, -ENVELOPE_YAW, ENVELOPE_YAW);
        right_clamped = clamp_to_envelope(left_clamped, right);
        return !same_angles(left_clamped, left) || !same_angles(right_clamped, right);
    endfunction

    // Normal equations and the damped step
    class sre_solver_model;

        // Jacobian row in the integer formats of the normal-equation unit: (-x', f + y'^2/f, -x'y'/f) in Q.4
        static function longint round_shift(longint value, int n);
            return (value + (longint'(1) <<< (n - 1))) >>> n;
        endfunction

        static function longint saturate24(longint value);
            if (value > 64'sd8388607) begin
                return 64'sd8388607;
            end
            if (value < -64'sd8388608) begin
                return -64'sd8388608;
            end
            return value;
        endfunction

        static function longint inverse_focal(int focal_q4);
            longint inverse;

            if (focal_q4 == 0) begin
                return 64'sd16777215;
            end
            inverse = ((longint'(1) <<< 28) + focal_q4 / 2) / focal_q4;
            return (inverse > 64'sd16777215) ? 64'sd16777215 : inverse;
        endfunction

        static function void jacobian(int strip, int r, solver_config_t settings, output longint j[3]);
            longint jr;
            longint y;
            longint q;

            jr = longint'(settings.cx_q4) - (256 * strip + 120);
            y = 16 * longint'(r) - settings.cy_q4;
            q = saturate24(round_shift(y * inverse_focal(settings.focal_q4), 8));
            j[0] = jr;
            j[1] = saturate24(settings.focal_q4 + round_shift(y * q, 20));
            j[2] = saturate24(round_shift(jr * q, 20));
        endfunction

        // One damped Gauss-Newton step in double precision, with the guards and clamps
        static function solve_result_t solve_step(strip_result_t residuals[$], angles_t left, angles_t right, solver_config_t settings);
            solve_result_t result;
            longint j[3];
            real a[3][3];
            real b[3];
            real l10;
            real l20;
            real l21;
            real limit;
            bit finite;
            angles_t moved;
            angles_t clamped;

            result.angles = right;
            result.status = 8'h00;
            result.count = 0;
            for (int i = 0; i < 6; i++) begin
                result.jtj[i] = 0;
            end
            for (int i = 0; i < 3; i++) begin
                result.jte[i] = 0;
                result.step[i] = 0.0;
                result.pivot[i] = 0.0;
            end

            // normal equations, exact in integers
            foreach (residuals[n]) begin
                if (residuals[n].accepted) begin
                    jacobian(residuals[n].strip, residuals[n].row, settings, j);
                    result.count++;
                    result.jtj[0] += j[0] * j[0];
                    result.jtj[1] += j[0] * j[1];
                    result.jtj[2] += j[0] * j[2];
                    result.jtj[3] += j[1] * j[1];
                    result.jtj[4] += j[1] * j[2];
                    result.jtj[5] += j[2] * j[2];
                    result.jte[0] += j[0] * residuals[n].value;
                    result.jte[1] += j[1] * residuals[n].value;
                    result.jte[2] += j[2] * residuals[n].value;
                end
            end
            if (!settings.calib_enable) begin
                return result;
            end
            if (result.count < settings.min_residuals) begin
                result.status[STATUS_LOW_COUNT] = 1'b1;
                return result;
            end

            // damped system, with the right-hand side -Jte
            a[0][0] = real'(result.jtj[0]) / 256.0;
            a[0][1] = real'(result.jtj[1]) / 256.0;
            a[0][2] = real'(result.jtj[2]) / 256.0;
            a[1][1] = real'(result.jtj[3]) / 256.0;
            a[1][2] = real'(result.jtj[4]) / 256.0;
            a[2][2] = real'(result.jtj[5]) / 256.0;
            for (int i = 0; i < 3; i++) begin
                a[i][i] = a[i][i] + (a[i][i] + settings.epsilon) * settings.damping;
                b[i] = -real'(result.jte[i]) / 4096.0;
            end
            a[1][0] = a[0][1];
            a[2][0] = a[0][2];
            a[2][1] = a[1][2];

            // elimination in the order roll, pitch, yaw
            result.pivot[0] = a[0][0];
            l10 = a[1][0] / a[0][0];
            l20 = a[2][0] / a[0][0];
            a[1][1] = a[1][1] - l10 * a[0][1];
            a[1][2] = a[1][2] - l10 * a[0][2];
            a[2][1] = a[2][1] - l20 * a[0][1];
            a[2][2] = a[2][2] - l20 * a[0][2];
            b[1] = b[1] - l10 * b[0];
            b[2] = b[2] - l20 * b[0];
            result.pivot[1] = a[1][1];
            l21 = a[2][1] / a[1][1];
            a[2][2] = a[2][2] - l21 * a[1][2];
            b[2] = b[2] - l21 * b[1];
            result.pivot[2] = a[2][2];
            result.step[2] = b[2] / a[2][2];
            result.step[1] = (b[1] - a[1][2] * result.step[2]) / a[1][1];
            result.step[0] = (b[0] - a[0][1] * result.step[1] - a[0][2] * result.step[2]) / a[0][0];

            // guards
            for (int i = 0; i < 3; i++) begin
                if (result.pivot[i] < settings.pivot_min) begin
                    result.status[STATUS_LOW_PIVOT] = 1'b1;
                end
            end
            finite = 1'b1;
            for (int i = 0; i < 3; i++) begin
                finite = finite && is_finite(result.step[i]) && is_finite(result.pivot[i]);
            end
            if (!finite) begin
                result.status[STATUS_NOT_FINITE] = 1'b1;
            end
            if (result.status[STATUS_LOW_PIVOT] || result.status[STATUS_NOT_FINITE]) begin
                return result;
            end

            // step and envelope clamps
            limit = absolute(settings.max_step);
            for (int i = 0; i < 3; i++) begin
                if (absolute(result.step[i]) > limit) begin
                    result.status[STATUS_STEP_CLAMPED] = 1'b1;
                    result.step[i] = clamp(result.step[i], -limit, limit);
                end
            end
            moved.roll = right.roll + result.step[0];
            moved.pitch = right.pitch + result.step[1];
            moved.yaw = right.yaw + result.step[2];
            clamped = clamp_to_envelope(left, moved);
            if (!same_angles(clamped, moved)) begin
                result.status[STATUS_ANGLE_CLAMPED] = 1'b1;
            end
            result.angles = clamped;
            result.status[STATUS_APPLIED] = 1'b1;
            return result;
        endfunction

    endclass

    // The solver's FP32 machine, instruction by instruction. A double result of one add, multiply
    // or divide of FP32 operands, rounded once more to FP32, is the correctly rounded FP32 result,
    // so each operation goes through double. Denormals read and round to zero.
    class sre_fp32_model;

        localparam logic [31:0] ONE = 32'h3f800000;
        localparam logic [31:0] ROLL_LIMIT = 32'h3b51b717;
        localparam logic [31:0] YAW_LIMIT = 32'h3bd1b717;
        localparam logic [31:0] PITCH_LIMIT = 32'h3b30f27c;

        static function bit is_nan(logic [31:0] a);
            return a[30:23] == 8'hff && a[22:0] != 23'h0;
        endfunction

        static function bit is_inf(logic [31:0] a);
            return a[30:23] == 8'hff && a[22:0] == 23'h0;
        endfunction

        static function bit is_zero(logic [31:0] a);
            return a[30:23] == 8'h00;
        endfunction

        static function real value(logic [31:0] a);
            if (is_zero(a)) begin
                return 0.0;
            end
            return fp32_to_real(a);
        endfunction

        static function logic [31:0] round(real x);
            logic [31:0] r;

            r = real_to_fp32(x);
            if (r[30:23] == 8'h00) begin
                return {r[31], 31'h0};
            end
            return r;
        endfunction

        static function logic [31:0] add(logic [31:0] a, logic [31:0] b);
            real sum;

            if (is_nan(a) || is_nan(b) || (is_inf(a) && is_inf(b) && a[31] != b[31])) begin
                return 32'h7fc00000;
            end
            if (is_inf(a)) begin
                return a;
            end
            if (is_inf(b)) begin
                return b;
            end
            if (is_zero(a) && is_zero(b)) begin
                return {a[31] & b[31], 31'h0};
            end
            sum = value(a) + value(b);
            if (sum == 0.0) begin
                return 32'h0;
            end
            return round(sum);
        endfunction

        static function logic [31:0] multiply(logic [31:0] a, logic [31:0] b);
            logic sign;

            sign = a[31] ^ b[31];
            if (is_nan(a) || is_nan(b) || (is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b))) begin
                return 32'h7fc00000;
            end
            if (is_inf(a) || is_inf(b)) begin
                return {sign, 8'hff, 23'h0};
            end
            if (is_zero(a) || is_zero(b)) begin
                return {sign, 31'h0};
            end
            return round(value(a) * value(b));
        endfunction

        static function logic [31:0] divide(logic [31:0] a, logic [31:0] b);
            logic sign;

            sign = a[31] ^ b[31];
            if (is_nan(a) || is_nan(b) || (is_inf(a) && is_inf(b)) || (is_zero(a) && is_zero(b))) begin
                return 32'h7fc00000;
            end
            if (is_inf(a) || is_zero(b)) begin
                return {sign, 8'hff, 23'h0};
            end
            if (is_zero(a) || is_inf(b)) begin
                return {sign, 31'h0};
            end
            return round(value(a) / value(b));
        endfunction

        // a < b, false with a NaN on either side, and -0 equal to +0
        static function bit less(logic [31:0] a, logic [31:0] b);
            if (is_nan(a) || is_nan(b) || (is_zero(a) && is_zero(b))) begin
                return 1'b0;
            end
            if (is_zero(a)) begin
                return !b[31];
            end
            if (is_zero(b)) begin
                return a[31];
            end
            if (a[31] != b[31]) begin
                return a[31];
            end
            if (a[31]) begin
                return a[30:0] > b[30:0];
            end
            return a[30:0] < b[30:0];
        endfunction

        // MAX and MIN take B when A is NaN, and flag whenever they take B
        static function logic [31:0] maximum(logic [31:0] a, logic [31:0] b, inout bit flag);
            if (is_nan(a) || less(a, b)) begin
                flag = 1'b1;
                return b;
            end
            return a;
        endfunction

        static function logic [31:0] minimum(logic [31:0] a, logic [31:0] b, inout bit flag);
            if (is_nan(a) || less(b, a)) begin
                flag = 1'b1;
                return b;
            end
            return a;
        endfunction

        // Sums below 2^53 convert to double exactly, so one rounding follows
        static function logic [31:0] from_sum(longint sum, int scale, bit negate);
            real x;

            x = real'(negate ? -sum : sum) / (2.0 ** scale);
            if (x == 0.0) begin
                return 32'h0;
            end
            return round(x);
        endfunction

        static function bit finite(logic [31:0] a);
            return a[30:23] != 8'hff;
        endfunction

        // Damped solve, step clamp and envelope clamp in the order of the solver's program.
        // Returns the status bits the solver reports (DEFERRED aside) and the new right angles.
        static function logic [7:0] damped_step(longint jtj[6], longint jte[3], logic [31:0] damping, logic [31:0] epsilon,
                                                logic [31:0] pivot_min, logic [31:0] max_step, logic [95:0] in_force,
                                                logic [31:0] left_pitch, output logic [95:0] angles);
            logic [31:0] a11;
            logic [31:0] a12;
            logic [31:0] a13;
            logic [31:0] a22;
            logic [31:0] a23;
            logic [31:0] a33;
            logic [31:0] b1;
            logic [31:0] b2;
            logic [31:0] b3;
            logic [31:0] inv1;
            logic [31:0] inv2;
            logic [31:0] l21;
            logic [31:0] l31;
            logic [31:0] l32;
            logic [31:0] x[3];
            logic [31:0] t;
            logic [31:0] term;
            logic [31:0] roll;
            logic [31:0] pitch;
            logic [31:0] yaw;
            logic [31:0] results[$];
            logic [7:0] status;
            bit flag;

            status = 8'h00;
            angles = in_force;

            // sums, damping
            a11 = from_sum(jtj[0], 8, 1'b0);
            a12 = from_sum(jtj[1], 8, 1'b0);
            a13 = from_sum(jtj[2], 8, 1'b0);
            a22 = from_sum(jtj[3], 8, 1'b0);
            a23 = from_sum(jtj[4], 8, 1'b0);
            a33 = from_sum(jtj[5], 8, 1'b0);
            b1 = from_sum(jte[0], 12, 1'b1);
            b2 = from_sum(jte[1], 12, 1'b1);
            b3 = from_sum(jte[2], 12, 1'b1);
            t = add(a11, epsilon);
            results.push_back(t);
            t = multiply(t, damping);
            results.push_back(t);
            a11 = add(a11, t);
            results.push_back(a11);
            t = add(a22, epsilon);
            results.push_back(t);
            t = multiply(t, damping);
            results.push_back(t);
            a22 = add(a22, t);
            results.push_back(a22);
            t = add(a33, epsilon);
            results.push_back(t);
            t = multiply(t, damping);
            results.push_back(t);
            a33 = add(a33, t);
            results.push_back(a33);

            // roll
            flag = 1'b0;
            if (is_nan(a11) || less(a11, pivot_min)) begin
                flag = 1'b1;
            end
            inv1 = divide(ONE, a11);
            l21 = multiply(a12, inv1);
            l31 = multiply(a13, inv1);
            results.push_back(inv1);
            results.push_back(l21);
            results.push_back(l31);
            t = multiply(l21, a12);
            a22 = add(a22, {~t[31], t[30:0]});
            results.push_back(t);
            results.push_back(a22);
            t = multiply(l21, a13);
            a23 = add(a23, {~t[31], t[30:0]});
            results.push_back(t);
            results.push_back(a23);
            t = multiply(l31, a13);
            a33 = add(a33, {~t[31], t[30:0]});
            results.push_back(t);
            results.push_back(a33);
            t = multiply(l21, b1);
            b2 = add(b2, {~t[31], t[30:0]});
            results.push_back(t);
            results.push_back(b2);
            t = multiply(l31, b1);
            b3 = add(b3, {~t[31], t[30:0]});
            results.push_back(t);
            results.push_back(b3);

            // pitch
            if (is_nan(a22) || less(a22, pivot_min)) begin
                flag = 1'b1;
            end
            inv2 = divide(ONE, a22);
            l32 = multiply(a23, inv2);
            results.push_back(inv2);
            results.push_back(l32);
            t = multiply(l32, a23);
            a33 = add(a33, {~t[31], t[30:0]});
            results.push_back(t);
            results.push_back(a33);
            t = multiply(l32, b2);
            b3 = add(b3, {~t[31], t[30:0]});
            results.push_back(t);
            results.push_back(b3);

            // back substitution
            if (is_nan(a33) || less(a33, pivot_min)) begin
                flag = 1'b1;
            end
            x[2] = divide(b3, a33);
            results.push_back(x[2]);
            t = multiply(a23, x[2]);
            results.push_back(t);
            t = add(b2, {~t[31], t[30:0]});
            results.push_back(t);
            x[1] = multiply(t, inv2);
            results.push_back(x[1]);
            t = multiply(a12, x[1]);
            results.push_back(t);
            t = add(b1, {~t[31], t[30:0]});
            results.push_back(t);
            term = multiply(a13, x[2]);
            results.push_back(term);
            t = add(t, {~term[31], term[30:0]});
            results.push_back(t);
            x[0] = multiply(t, inv1);
            results.push_back(x[0]);

            status[STATUS_LOW_PIVOT] = flag;
            foreach (results[i]) begin
                if (!finite(results[i])) begin
                    status[STATUS_NOT_FINITE] = 1'b1;
                end
            end
            if (status[STATUS_LOW_PIVOT] || status[STATUS_NOT_FINITE]) begin
                return status;
            end

            // step clamp
            flag = 1'b0;
            for (int i = 0; i < 3; i++) begin
                x[i] = maximum(x[i], {1'b1, max_step[30:0]}, flag);
                x[i] = minimum(x[i], {1'b0, max_step[30:0]}, flag);
            end
            status[STATUS_STEP_CLAMPED] = flag;
            status[STATUS_APPLIED] = 1'b1;

            // new right angles
            flag = 1'b0;
            roll = add(in_force[31:0], x[0]);
            roll = maximum(roll, {~ROLL_LIMIT[31], ROLL_LIMIT[30:0]}, flag);
            roll = minimum(roll, ROLL_LIMIT, flag);
            yaw = add(in_force[95:64], x[2]);
            yaw = maximum(yaw, {~YAW_LIMIT[31], YAW_LIMIT[30:0]}, flag);
            yaw = minimum(yaw, YAW_LIMIT, flag);
            pitch = add(in_force[63:32], x[1]);
            pitch = maximum(pitch, add(left_pitch, {~PITCH_LIMIT[31], PITCH_LIMIT[30:0]}), flag);
            pitch = minimum(pitch, add(left_pitch, PITCH_LIMIT), flag);
            status[STATUS_ANGLE_CLAMPED] = flag;
            if (!finite(roll) || !finite(pitch) || !finite(yaw)) begin
                status[STATUS_NOT_FINITE] = 1'b1;
            end
            angles = {yaw, pitch, roll};
            return status;
        endfunction

    endclass

endpackage
