// ============================================================================
// scanner_tb.cpp : self-checking test of the classifier and field scanner
// ============================================================================

#include "Vlane_scanner.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

struct Beat {
    uint64_t data;
    int      type;
    int      scale;
    int      null;
    int      tag;
    int      end;
    int      last;
};

struct Expected {
    int         line;
    int         type;
    int         null;
    int         end;
    int         error;
    int         klass;
    int         sign;
    uint64_t    mantissa;
    long        exponent;
    int         sticky;
    int         lower_half;
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s scanner.vec\n", argv[0]);
        return 2;
    }
    std::ifstream input(argv[1]);
    if (!input) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }

    // Vectors
    std::deque<Beat>                    beats;
    std::map<int, std::deque<Expected>> expected;
    std::string                         text;
    int                                 line = 0;
    int                                 values = 0;
    while (std::getline(input, text)) {
        line++;
        std::istringstream fields(text);
        Beat     beat;
        Expected want;
        int      count;
        std::string colon;
        fields >> beat.type >> beat.null >> beat.scale >> beat.tag >> beat.end >> count;
        for (int b = 0; b < count; b++) {
            std::string hex;
            fields >> hex;
            beat.data = std::strtoull(hex.c_str(), nullptr, 16);
            beat.last = b == count - 1;
            beats.push_back(beat);
        }
        std::string mantissa;
        fields >> colon >> want.error >> want.klass >> want.sign >> mantissa >> want.exponent >> want.sticky >> want.lower_half;
        want.mantissa = std::strtoull(mantissa.c_str(), nullptr, 16);
        want.line     = line;
        want.type     = beat.type;
        want.null     = beat.null;
        want.end      = beat.end;
        expected[beat.tag].push_back(want);
        values++;
    }

    Vlane_scanner *dut = new Vlane_scanner;
    int passed  = 0;
    int failed  = 0;
    long cycles = 0;
    std::srand(7);

    dut->core_clk   = 0;
    dut->core_rst_n = 0;
    dut->beat_valid = 0;
    dut->op_ready   = 0;
    for (int i = 0; i < 4; i++) {
        dut->core_clk = 0;
        dut->eval();
        dut->core_clk = 1;
        dut->eval();
    }
    dut->core_rst_n = 1;

    bool offered = false;
    bool burst   = std::getenv("SCANNER_BURST") != nullptr;
    while ((passed + failed) < values && cycles < 200L * values) {
        dut->core_clk = 0;
        dut->eval();

        // Beat offer with random gaps; an offered beat stays until taken
        if (!offered && !beats.empty() && (burst || (std::rand() % 8) != 0)) {
            offered = true;
        }
        if (offered) {
            const Beat &beat = beats.front();
            dut->beat_valid = 1;
            dut->beat_data  = beat.data;
            dut->beat_type  = beat.type;
            dut->beat_scale = beat.scale;
            dut->beat_null  = beat.null;
            dut->beat_tag   = beat.tag;
            dut->beat_end   = beat.end;
            dut->beat_last  = beat.last;
        } else {
            dut->beat_valid = 0;
        }
        dut->op_ready = burst || (std::rand() % 4) != 0;
        dut->eval();

        // Operand check
        if (dut->op_valid && dut->op_ready) {
            int tag = dut->op_tag;
            if (expected[tag].empty()) {
                std::printf("FAIL unexpected operand with tag %d\n", tag);
                failed++;
            } else {
                Expected want = expected[tag].front();
                expected[tag].pop_front();
                bool ok = dut->op_type == (unsigned)want.type && dut->op_null == (unsigned)want.null
                       && dut->op_end == (unsigned)want.end;
                if (!want.null) {
                    ok = ok && dut->op_error == (unsigned)want.error;
                    if (!want.error && want.type != 5 && want.type != 6 && want.type != 7) {
                        ok = ok && dut->op_class == (unsigned)want.klass && dut->op_sign == (unsigned)want.sign;
                        bool finite = want.klass == 0 || (want.type != 3 && want.klass == 1);
                        if (finite) {
                            long exponent = (long)(dut->op_exp & 0x3FFFF);
                            if (exponent & 0x20000) {
                                exponent -= 0x40000;
                            }
                            ok = ok && dut->op_mant == want.mantissa && exponent == want.exponent
                                    && dut->op_sticky == (unsigned)want.sticky
                                    && dut->op_lower_half == (unsigned)want.lower_half;
                        }
                    }
                }
                if (ok) {
                    passed++;
                } else {
                    failed++;
                    long exponent = (long)(dut->op_exp & 0x3FFFF);
                    if (exponent & 0x20000) {
                        exponent -= 0x40000;
                    }
                    std::printf("FAIL line %d: got error %d class %d sign %d mant %016llx exp %ld sticky %d lower %d;"
                                " want error %d class %d sign %d mant %016llx exp %ld sticky %d lower %d\n",
                                want.line, dut->op_error, dut->op_class, dut->op_sign,
                                (unsigned long long)dut->op_mant, exponent, dut->op_sticky, dut->op_lower_half,
                                want.error, want.klass, want.sign, (unsigned long long)want.mantissa,
                                want.exponent, want.sticky, want.lower_half);
                }
            }
        }
        bool taken = offered && dut->beat_take;

        dut->core_clk = 1;
        dut->eval();
        cycles++;
        if (taken) {
            beats.pop_front();
            offered = false;
        }
    }

    int missing = values - passed - failed;
    if (missing > 0) {
        std::printf("FAIL %d operands never arrived (time-out after %ld cycles)\n", missing, cycles);
        failed += missing;
    }
    std::printf("scanner: %d values in %ld cycles, %.2f cycles a value\n", values, cycles, (double)cycles / values);
    std::printf("%d passed, %d failed\n", passed, failed);
    delete dut;
    return failed == 0 ? 0 : 1;
}
