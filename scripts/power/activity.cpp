// ============================================================================
// activity.cpp
// Net toggles and SRAM accesses counted during simulation
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "svdpi.h"
#include "verilated.h"

namespace {

// Window. A run whose arguments carry +power_window_cycles has its window set
// by the bench through power_window and counts nothing until then; any other
// run counts from its start to its end.
double window_from = 0.0;
double window_to = INFINITY;
bool told = false;
bool window_set = true;
double window_set_at = 0.0;
double period_ns = 0.0;
bool configured = false;

std::string plusarg(const char* name) {
    std::string key = std::string(name) + "=";
    std::string found = Verilated::commandArgsPlusMatch(key.c_str());
    return found.empty() ? found : found.substr(key.size() + 1);
}

void configure() {
    if (configured) return;
    configured = true;
    if (!plusarg("power_from_ns").empty() || !plusarg("power_to_ns").empty()) {
        std::fprintf(stderr, "activity: +power_from_ns and +power_to_ns are no longer read; "
                             "the bench sets the window in dsp_clk cycles\n");
        std::exit(1);
    }
    const std::string period = plusarg("period_ns");
    period_ns = period.empty() ? 0.0 : std::atof(period.c_str());
    if (!(period_ns > 0.0)) {
        std::fprintf(stderr, "activity: no dsp_clk period given (+period_ns)\n");
        std::exit(1);
    }
    told = !plusarg("power_window_cycles").empty();
    if (told) {
        window_set = false;
        window_from = INFINITY;
        window_to = INFINITY;
    }
}

bool inside(double time_ns) { return window_set && time_ns > window_from && time_ns <= window_to; }

// Nets
std::vector<uint32_t> previous;
std::vector<uint64_t> toggles;
std::vector<uint64_t> idle_toggles;
std::vector<double> high_time;
std::vector<double> changed_at;
std::vector<int> net_unit;
int net_count = 0;
int unit_count = 0;
bool dsp_high = false;

// Stream
uint64_t dsp_cycles = 0;
uint64_t re_beats = 0;
uint64_t est_beats = 0;
double first_re = -1.0;
double last_re = -1.0;
double last_est = -1.0;
double run_last_re = -1.0;
double run_last_est = -1.0;
int symbol_number = -1;
bool pending_re = false;
bool pending_est = false;
int pending_symbol = 0;
struct Symbol { int number; double start; uint64_t beats; };
std::vector<Symbol> symbols;

// SRAMs, by segment: 0 before the first RE beat, n during symbol n
struct Counts { uint64_t edges = 0, reads = 0, writes = 0, idle = 0, repeats = 0; };
struct Sram {
    std::string path;
    std::vector<Counts> segments;
    bool read_since_write[256] = {};
};
std::vector<Sram> srams;

int bit(const svBitVecVal* words, int index) { return (words[index >> 5] >> (index & 31)) & 1; }

// Unit of each net from the net table; units without beat registers take any beat
void read_units(int nets, int units) {
    net_unit.assign(nets, -1);
    const std::string path = plusarg("power_units");
    FILE* file = std::fopen(path.c_str(), "r");
    if (!file) {
        std::fprintf(stderr, "activity: cannot read %s\n", path.c_str());
        std::exit(1);
    }
    int index = 0, unit = 0, read = 0;
    while (std::fscanf(file, "%d %d", &index, &unit) == 2) {
        if (index < 0 || index >= nets || unit >= units) {
            std::fprintf(stderr, "activity: bad unit line %d %d\n", index, unit);
            std::exit(1);
        }
        net_unit[index] = unit;
        read++;
    }
    std::fclose(file);
    if (read != nets) {
        std::fprintf(stderr, "activity: %d unit lines for %d nets\n", read, nets);
        std::exit(1);
    }
}

}  // namespace

extern "C" void power_sample(double time_ns, svBit clock_high, const svBitVecVal* nets, int nets_given,
                             const svBitVecVal* beats, int units_given, svBit re_beat, int re_symbol,
                             svBit est_beat) {
    configure();
    if (net_count == 0) {
        net_count = nets_given;
        unit_count = units_given;
        const int words = (net_count + 31) / 32;
        previous.assign(nets, nets + words);
        toggles.assign(net_count, 0);
        idle_toggles.assign(net_count, 0);
        high_time.assign(net_count, 0.0);
        changed_at.assign(net_count, window_set ? window_from : 0.0);
        read_units(net_count, unit_count);
        dsp_high = clock_high;
        return;
    }

    // Beat flags after the edge
    bool any_beat = false;
    for (int unit = 0; unit < unit_count; unit++) any_beat |= bit(beats, unit);

    // Toggles since the last sample
    const bool counted = inside(time_ns);
    const double clipped = std::min(std::max(time_ns, window_from), window_to);
    const int words = (net_count + 31) / 32;
    for (int word = 0; word < words; word++) {
        uint32_t changed = previous[word] ^ nets[word];
        if (!changed) continue;
        for (; changed; changed &= changed - 1) {
            const int index = word * 32 + __builtin_ctz(changed);
            if (index >= net_count) break;
            if (window_set) {
                if ((previous[word] >> (index & 31)) & 1) high_time[index] += clipped - changed_at[index];
                changed_at[index] = clipped;
            }
            if (!counted) continue;
            toggles[index]++;
            const int unit = net_unit[index];
            const bool beat = unit < 0 ? any_beat : bit(beats, unit);
            if (!beat) idle_toggles[index]++;
        }
        previous[word] = nets[word];
    }

    // Rising edges of dsp_clk take the stream as it stood after the falling edge
    const bool rising = clock_high && !dsp_high;
    const bool falling = !clock_high && dsp_high;
    dsp_high = clock_high;
    if (falling) {
        pending_re = re_beat;
        pending_symbol = re_symbol;
        pending_est = est_beat;
    }
    if (rising) {
        if (counted) dsp_cycles++;
        if (pending_re) {
            if (pending_symbol != symbol_number || symbols.empty()) {
                symbol_number = pending_symbol;
                symbols.push_back({pending_symbol, time_ns, 0});
            }
            symbols.back().beats++;
        }
        if (pending_re) run_last_re = time_ns;
        if (pending_est) run_last_est = time_ns;
        if (counted && pending_re) {
            re_beats++;
            if (first_re < 0) first_re = time_ns;
            last_re = time_ns;
        }
        if (counted && pending_est) {
            est_beats++;
            last_est = time_ns;
        }
        pending_re = pending_est = false;
    }
}

// Window set by the bench, from and to in ns; the time high of each net
// counts from the window's start
extern "C" void power_window(double from_ns, double to_ns, double now_ns) {
    configure();
    if (!told) {
        std::fprintf(stderr, "activity: the bench set a window, but the run has no +power_window_cycles\n");
        std::exit(1);
    }
    if (window_set) {
        std::fprintf(stderr, "activity: the bench set the window twice\n");
        std::exit(1);
    }
    if (!(to_ns > from_ns)) {
        std::fprintf(stderr, "activity: empty window %.4f to %.4f ns\n", from_ns, to_ns);
        std::exit(1);
    }
    window_set = true;
    window_set_at = now_ns;
    window_from = from_ns;
    window_to = to_ns;
    std::fill(high_time.begin(), high_time.end(), 0.0);
    std::fill(changed_at.begin(), changed_at.end(), window_from);
}

extern "C" int power_sram_register(const char* path) {
    Sram sram;
    sram.path = path;
    srams.push_back(sram);
    return static_cast<int>(srams.size()) - 1;
}

extern "C" void power_sram_edge(int index, double time_ns, svBit ce, svBit we, int address) {
    configure();
    Sram& sram = srams.at(index);
    const size_t segment = symbols.size();
    if (sram.segments.size() <= segment) sram.segments.resize(segment + 1);
    const bool counted = inside(time_ns);
    Counts& counts = sram.segments[segment];
    if (counted) counts.edges++;
    if (!ce) {
        if (counted) counts.idle++;
        return;
    }
    if (we) {
        if (counted) counts.writes++;
        sram.read_since_write[address & 255] = false;
        return;
    }
    if (counted) {
        counts.reads++;
        if (sram.read_since_write[address & 255]) counts.repeats++;
    }
    sram.read_since_write[address & 255] = true;
}

extern "C" void power_finish(double time_ns) {
    configure();
    if (!window_set) {
        std::fprintf(stderr, "activity: the run has +power_window_cycles, but the bench set no window\n");
        std::exit(1);
    }
    const std::string path = plusarg("power_counts");
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) {
        std::fprintf(stderr, "activity: cannot write counts '%s'\n", path.c_str());
        std::exit(1);
    }
    // A window that the bench set is written as set, so that a window past
    // the run's end is seen
    const double end = std::min(time_ns, window_to);
    std::fprintf(file, "window %.4f %.4f %llu\n", window_from, std::isinf(window_to) ? end : window_to,
                 (unsigned long long)dsp_cycles);
    std::fprintf(file, "period %.4f\n", period_ns);
    if (told) {
        std::fprintf(file, "origin bench %.4f\n", window_set_at);
    } else {
        std::fprintf(file, "origin run %.4f\n", 0.0);
    }
    std::fprintf(file, "stream %llu %llu %.4f %.4f %.4f\n", (unsigned long long)re_beats,
                 (unsigned long long)est_beats, first_re, last_re, last_est);
    std::fprintf(file, "run %.4f %.4f %.4f\n", time_ns, run_last_re, run_last_est);
    for (size_t index = 0; index < symbols.size(); index++) {
        std::fprintf(file, "symbol %zu %d %.4f %llu\n", index + 1, symbols[index].number, symbols[index].start,
                     (unsigned long long)symbols[index].beats);
    }
    for (size_t index = 0; index < srams.size(); index++) {
        for (size_t segment = 0; segment < srams[index].segments.size(); segment++) {
            const Counts& counts = srams[index].segments[segment];
            std::fprintf(file, "sram %s %zu %llu %llu %llu %llu %llu\n", srams[index].path.c_str(), segment,
                         (unsigned long long)counts.edges, (unsigned long long)counts.reads,
                         (unsigned long long)counts.writes, (unsigned long long)counts.idle,
                         (unsigned long long)counts.repeats);
        }
    }

    // Nets still high at the end of the window
    for (int index = 0; index < net_count; index++) {
        if ((previous[index >> 5] >> (index & 31)) & 1) high_time[index] += end - changed_at[index];
        std::fprintf(file, "net %d %llu %llu %.4f\n", index, (unsigned long long)toggles[index],
                     (unsigned long long)idle_toggles[index], high_time[index]);
    }
    std::fclose(file);
}
