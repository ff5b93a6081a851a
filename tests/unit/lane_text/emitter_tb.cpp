// ============================================================================
// emitter_tb.cpp : self-checking test of the digit emitter
// ============================================================================

#include "Vlane_emitter.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

struct Record {
    int                  line;
    int                  type;
    int                  klass;
    int                  sign;
    int                  null;
    int                  error;
    int                  fallback;
    uint64_t             value;
    int                  exponent;
    int                  tag;
    int                  end;
    std::vector<uint8_t> text;
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s emitter.vec\n", argv[0]);
        return 2;
    }
    std::ifstream input(argv[1]);
    if (!input) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }

    // Vectors
    std::deque<Record> records;
    std::string        text;
    int                line = 0;
    while (std::getline(input, text)) {
        line++;
        std::istringstream fields(text);
        Record record;
        std::string value;
        std::string colon;
        std::string hex;
        int length;
        fields >> record.type >> record.klass >> record.sign >> record.null >> record.error >> record.fallback
               >> value >> record.exponent >> record.tag >> record.end >> colon >> length >> hex;
        record.value = std::strtoull(value.c_str(), nullptr, 16);
        record.line  = line;
        for (int i = 0; i < length; i++) {
            record.text.push_back((uint8_t)std::strtoul(hex.substr(2 * i, 2).c_str(), nullptr, 16));
        }
        records.push_back(record);
    }
    const int values = (int)records.size();
    std::deque<Record> pending;

    Vlane_emitter *dut = new Vlane_emitter;
    int  passed = 0;
    int  failed = 0;
    long cycles = 0;
    long busy   = 0;
    std::srand(11);

    dut->core_clk   = 0;
    dut->core_rst_n = 0;
    dut->dg_valid   = 0;
    dut->beat_ready = 0;
    for (int i = 0; i < 4; i++) {
        dut->core_clk = 0;
        dut->eval();
        dut->core_clk = 1;
        dut->eval();
    }
    dut->core_rst_n = 1;

    bool                 offered = false;
    bool                 in_result = false;
    std::vector<uint8_t> bytes;
    bool                 result_ok = true;
    int                  stalls = 0;
    bool                 burst = std::getenv("EMITTER_BURST") != nullptr;
    while ((passed + failed) < values && cycles < 100L * values) {
        dut->core_clk = 0;
        dut->eval();

        // Record offer with random gaps; an offered record stays until taken
        if (!offered && !records.empty() && (burst || (std::rand() % 6) != 0)) {
            offered = true;
        }
        if (offered) {
            const Record &record = records.front();
            dut->dg_valid    = 1;
            dut->dg_type     = record.type;
            dut->dg_class    = record.klass;
            dut->dg_sign     = record.sign;
            dut->dg_null     = record.null;
            dut->dg_error    = record.error;
            dut->dg_fallback = record.fallback;
            dut->dg_value    = record.value;
            dut->dg_exp10    = (uint16_t)record.exponent;
            dut->dg_tag      = record.tag;
            dut->dg_end      = record.end;
        } else {
            dut->dg_valid = 0;
        }
        bool hold = !burst && (std::rand() % 5) == 0;
        dut->eval();
        dut->beat_ready = !(dut->beat_first && hold);
        dut->eval();

        // Beats of a result leave on consecutive cycles
        if (in_result && !dut->beat_valid) {
            if (stalls++ == 0) {
                std::printf("FAIL line %d: gap inside a result\n", pending.front().line);
            }
            result_ok = false;
        }
        if (dut->beat_valid) {
            busy++;
        }
        if (dut->beat_valid && dut->beat_ready) {
            if (pending.empty()) {
                std::printf("FAIL unexpected beat\n");
                failed++;
            } else {
                const Record &want = pending.front();
                if (dut->beat_first != !in_result) {
                    result_ok = false;
                }
                int want_null     = want.null;
                int want_error    = !want.null && (want.error || want.type > 4);
                int want_fallback = !want.null && !want_error && want.fallback;
                if (dut->beat_tag != (unsigned)want.tag || dut->beat_end != (unsigned)want.end
                    || dut->beat_null != (unsigned)want_null || dut->beat_error != (unsigned)want_error
                    || dut->beat_fallback != (unsigned)want_fallback || dut->beat_count != want.text.size()) {
                    result_ok = false;
                }
                for (int i = 0; i < 8; i++) {
                    bytes.push_back((uint8_t)(dut->beat_data >> (8 * i)));
                }
                in_result = !dut->beat_last;
                if (dut->beat_last) {
                    size_t beats_wanted = want.text.empty() ? 1 : (want.text.size() + 7) / 8;
                    if (bytes.size() != 8 * beats_wanted) {
                        result_ok = false;
                    }
                    for (size_t i = 0; i < bytes.size(); i++) {
                        uint8_t wanted = i < want.text.size() ? want.text[i] : 0;
                        if (bytes[i] != wanted) {
                            result_ok = false;
                        }
                    }
                    if (result_ok) {
                        passed++;
                    } else {
                        failed++;
                        std::string got;
                        std::string wanted;
                        for (uint8_t c : bytes) {
                            got += (c >= 32 && c < 127) ? (char)c : '.';
                        }
                        for (uint8_t c : want.text) {
                            wanted += (c >= 32 && c < 127) ? (char)c : '.';
                        }
                        std::printf("FAIL line %d: got \"%s\" count %d, want \"%s\" count %zu\n",
                                    want.line, got.c_str(), dut->beat_count, wanted.c_str(), want.text.size());
                    }
                    pending.pop_front();
                    bytes.clear();
                    result_ok = true;
                }
            }
        }
        bool taken = offered && dut->dg_ready;

        dut->core_clk = 1;
        dut->eval();
        cycles++;
        if (taken) {
            pending.push_back(records.front());
            records.pop_front();
            offered = false;
        }
    }

    int missing = values - passed - failed;
    if (missing > 0) {
        std::printf("FAIL %d results never arrived (time-out after %ld cycles)\n", missing, cycles);
        failed += missing;
    }
    std::printf("emitter: %d values in %ld cycles, %.2f cycles a value\n", values, cycles, (double)cycles / values);
    std::printf("%d passed, %d failed\n", passed, failed);
    delete dut;
    return failed == 0 ? 0 : 1;
}
