// ============================================================================
// lane_core_tb.cpp : unit bench of the lane arithmetic core
// ============================================================================

// Usage: lane_core_tb TABLE_FILE VECTOR_FILE [MODE]
// MODE is "steady" (digit records always taken), "stall" (taken three
// cycles in four, with table entries rewritten with their own contents in
// one cycle in three, so that reads wait for writes) or "reset" (a core
// reset in mid-traffic, after which no record of an earlier operand may
// appear). The table is loaded once, so the reset run also checks that the
// table survives a core reset.

#include "Vlane_core.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

struct Vector {
    int type, value_class, sign, null, error;
    uint64_t mantissa;
    long exponent;
    int sticky, lower_half;
    int expect_error, expect_fallback, expect_null;
    uint64_t expect_value;
    long expect_exponent10;
};

static Vlane_core* dut;
static uint64_t cycle_count = 0;

static void clock_edge() {
    dut->core_clk = 0;
    dut->eval();
    dut->core_clk = 1;
    dut->eval();
    cycle_count++;
}

int main(int argc, char** argv) {
    if (argc < 3) {
        printf("FAIL: usage: lane_core_tb TABLE_FILE VECTOR_FILE [MODE]\n");
        return 1;
    }
    std::string mode = argc > 3 ? argv[3] : "steady";
    if (mode != "steady" && mode != "stall" && mode != "reset") {
        printf("FAIL: unknown mode %s\n", mode.c_str());
        return 1;
    }

    // Inputs
    std::vector<std::string> table;
    FILE* file = fopen(argv[1], "r");
    if (!file) {
        printf("FAIL: cannot open %s\n", argv[1]);
        return 1;
    }
    char word[64];
    while (fscanf(file, "%63s", word) == 1) {
        table.push_back(word);
    }
    fclose(file);

    std::vector<Vector> vectors;
    file = fopen(argv[2], "r");
    if (!file) {
        printf("FAIL: cannot open %s\n", argv[2]);
        return 1;
    }
    Vector v;
    while (fscanf(file, "%d %d %d %d %d %lx %ld %d %d %d %d %d %lx %ld", &v.type, &v.value_class, &v.sign,
                  &v.null, &v.error, &v.mantissa, &v.exponent, &v.sticky, &v.lower_half, &v.expect_error,
                  &v.expect_fallback, &v.expect_null, &v.expect_value, &v.expect_exponent10) == 14) {
        vectors.push_back(v);
    }
    fclose(file);
    if (table.size() != 768 || table[0].size() != 32 || vectors.empty()) {
        printf("FAIL: %zu table entries and %zu vectors read\n", table.size(), vectors.size());
        return 1;
    }

    // Reset and table load
    dut = new Vlane_core;
    dut->core_rst_n = 0;
    dut->scan_en = 0;
    dut->op_valid = 0;
    dut->tw_valid = 0;
    dut->dg_ready = 0;
    for (int i = 0; i < 4; i++) {
        clock_edge();
    }
    dut->core_rst_n = 1;
    clock_edge();
    for (int index = 0; index < 768; index++) {
        dut->tw_valid = 1;
        dut->tw_index = index;
        for (int w = 0; w < 4; w++) {
            dut->tw_data[w] = (uint32_t)strtoul(table[index].substr(24 - 8 * w, 8).c_str(), nullptr, 16);
        }
        clock_edge();
    }
    dut->tw_valid = 0;
    clock_edge();

    // Traffic
    std::vector<long> issued(256, -1);
    size_t next = 0, finished = 0, lost = 0;
    long errors = 0;
    int in_flight = 0;
    uint64_t first_result = 0, last_result = 0, limit = cycle_count + 1000 + 40 * vectors.size();
    size_t reset_at = mode == "reset" ? vectors.size() / 2 : vectors.size() + 1;
    unsigned random_state = 1;
    bool reset_done = false;

    while (finished + lost < vectors.size() && cycle_count < limit) {
        // Core reset in mid-traffic: every operand in flight is lost
        if (!reset_done && next >= reset_at) {
            reset_done = true;
            dut->op_valid = 0;
            dut->core_rst_n = 0;
            for (int i = 0; i < 3; i++) {
                dut->core_clk = 0;
                dut->eval();
                if (dut->op_ready) {
                    printf("FAIL: op_ready high during reset\n");
                    errors++;
                }
                dut->core_clk = 1;
                dut->eval();
                cycle_count++;
            }
            dut->core_rst_n = 1;
            for (int tag = 0; tag < 256; tag++) {
                if (issued[tag] >= 0) {
                    issued[tag] = -1;
                    lost++;
                }
            }
            in_flight = 0;
        }

        if (!dut->op_valid && next < vectors.size() && in_flight < 128 && issued[next & 255] < 0) {
            const Vector& p = vectors[next];
            dut->op_valid = 1;
            dut->op_type = p.type;
            dut->op_tag = next & 255;
            dut->op_end = next & 1;
            dut->op_null = p.null;
            dut->op_error = p.error;
            dut->op_class = p.value_class;
            dut->op_sign = p.sign;
            dut->op_mant = p.mantissa;
            dut->op_exp = (uint32_t)(p.exponent & 0x3FFFF);
            dut->op_sticky = p.sticky;
            dut->op_lower_half = p.lower_half;
        }
        random_state = random_state * 1103515245u + 12345u;
        dut->dg_ready = mode == "stall" ? ((random_state >> 16) & 3) != 0 : 1;
        dut->tw_valid = 0;
        if (mode == "stall" && (random_state >> 20) % 3 == 0) {
            int index = (random_state >> 4) % 768;
            dut->tw_valid = 1;
            dut->tw_index = index;
            for (int w = 0; w < 4; w++) {
                dut->tw_data[w] = (uint32_t)strtoul(table[index].substr(24 - 8 * w, 8).c_str(), nullptr, 16);
            }
        }

        dut->core_clk = 0;
        dut->eval();
        bool op_transfer = dut->op_valid && dut->op_ready;
        bool dg_transfer = dut->dg_valid && dut->dg_ready;
        int tag = dut->dg_tag;
        uint64_t value = dut->dg_value;
        int exponent10 = (int16_t)dut->dg_exp10;
        int type = dut->dg_type, null = dut->dg_null, error = dut->dg_error;
        int fallback = dut->dg_fallback, value_class = dut->dg_class, sign = dut->dg_sign, end = dut->dg_end;
        dut->core_clk = 1;
        dut->eval();
        cycle_count++;

        if (op_transfer) {
            issued[next & 255] = next;
            next++;
            in_flight++;
            dut->op_valid = 0;
        }
        if (!dg_transfer) {
            continue;
        }
        long index = issued[tag];
        if (index < 0) {
            printf("FAIL: digit record with tag %d that is not in flight\n", tag);
            errors++;
            continue;
        }
        issued[tag] = -1;
        in_flight--;
        finished++;
        if (!first_result) {
            first_result = cycle_count;
        }
        last_result = cycle_count;

        const Vector& p = vectors[index];
        bool match = type == p.type && null == p.expect_null && error == p.expect_error
                     && fallback == p.expect_fallback && end == (int)(index & 1);
        if (match && !null && !error && !fallback) {
            if (p.type <= 1) {
                match = value_class == p.value_class && sign == p.sign;
                if (p.value_class == 0) {
                    match = match && value == p.expect_value && exponent10 == p.expect_exponent10;
                }
            } else {
                match = value == p.expect_value;
            }
        }
        if (!match) {
            if (errors < 20) {
                printf("MISMATCH vector %ld type %d class %d mantissa %016lx exponent %ld sticky %d: "
                       "got value %016lx e10 %d null %d error %d fallback %d class %d sign %d, "
                       "want value %016lx e10 %ld error %d fallback %d\n",
                       index, p.type, p.value_class, p.mantissa, p.exponent, p.sticky, value, exponent10,
                       null, error, fallback, value_class, sign, p.expect_value, p.expect_exponent10,
                       p.expect_error, p.expect_fallback);
            }
            errors++;
        }
    }

    if (finished + lost < vectors.size()) {
        printf("FAIL: time-out after %lu cycles, %zu of %zu records\n", (unsigned long)cycle_count,
               finished + lost, vectors.size());
        return 1;
    }
    double interval = finished > 1 ? (double)(last_result - first_result) / (double)(finished - 1) : 0.0;
    printf("%s: %zu records checked, %zu lost to reset, %ld errors, %.3f cycles per record\n", mode.c_str(),
           finished, lost, errors, interval);
    printf("%s\n", errors ? "FAIL" : "PASS");
    delete dut;
    return errors ? 1 : 0;
}
