// Testbench driver that records SAIF activity inside chosen time windows
#include "Vsse_top_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

// A window is recorded by two files. The snapshot is opened and closed at the window's first time
// slot, so each bit's toggle count in it is the bit's value there. Verilator's SAIF counts that
// value as a toggle from zero when a file opens, and the later correction subtracts it.
struct Window {
    std::string name;
    uint64_t start = 0;
    uint64_t end = 0;
    uint64_t opened = 0;
    uint64_t closed = 0;
    int state = 0;
    std::unique_ptr<VerilatedSaifC> snapshot;
    std::unique_ptr<VerilatedSaifC> activity;
};

static uint64_t ticks_per_ns(const VerilatedContext& context) {
    uint64_t ticks = 1;
    for (int exponent = context.timeprecision(); exponent < -9; ++exponent) ticks *= 10;
    return ticks;
}

// +activity_windows=NAME:START_NS:END_NS,NAME:START_NS:END_NS
static std::vector<std::unique_ptr<Window>> parse_windows(const std::string& text, uint64_t ticks) {
    std::vector<std::unique_ptr<Window>> windows;
    std::stringstream list{text};
    std::string entry;
    while (std::getline(list, entry, ',')) {
        std::stringstream fields{entry};
        std::string name, start, end;
        std::getline(fields, name, ':');
        std::getline(fields, start, ':');
        std::getline(fields, end, ':');
        if (name.empty() || start.empty() || end.empty()) {
            std::fprintf(stderr, "ACTIVITY ERROR: bad window '%s'\n", entry.c_str());
            std::exit(2);
        }
        auto window = std::make_unique<Window>();
        window->name = name;
        window->start = std::stoull(start) * ticks;
        window->end = std::stoull(end) * ticks;
        if (window->end <= window->start) {
            std::fprintf(stderr, "ACTIVITY ERROR: window %s ends before it starts\n", name.c_str());
            std::exit(2);
        }
        windows.push_back(std::move(window));
    }
    return windows;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vsse_top_tb>(context.get(), "");

    const uint64_t ticks = ticks_per_ns(*context);
    // Each match is copied at once, because the next one reuses its buffer
    const std::string list = context->commandArgsPlusMatch("activity_windows=");
    const std::string folder = context->commandArgsPlusMatch("activity_dir=");
    std::vector<std::unique_ptr<Window>> windows;
    std::string directory = ".";
    if (!list.empty()) windows = parse_windows(list.substr(std::string("+activity_windows=").size()), ticks);
    if (!folder.empty()) directory = folder.substr(std::string("+activity_dir=").size());

    // Every file is tied to the model before the first step
    for (auto& window : windows) {
        window->snapshot = std::make_unique<VerilatedSaifC>();
        window->activity = std::make_unique<VerilatedSaifC>();
        bench->trace(window->snapshot.get(), 99);
        bench->trace(window->activity.get(), 99);
    }

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        for (auto& window : windows) {
            if (window->state == 0 && now >= window->start) {
                const std::string base = directory + "/" + window->name;
                window->snapshot->open((base + ".start.saif").c_str());
                window->snapshot->dump(now);
                window->snapshot->close();
                window->activity->open((base + ".raw.saif").c_str());
                window->opened = now;
                window->state = 1;
            }
            if (window->state == 1) {
                window->activity->dump(now);
                if (now >= window->end) {
                    window->activity->close();
                    window->closed = now;
                    window->state = 2;
                    std::printf("ACTIVITY %s %llu %llu %llu\n", window->name.c_str(),
                                static_cast<unsigned long long>(window->opened),
                                static_cast<unsigned long long>(window->closed),
                                static_cast<unsigned long long>(ticks));
                    std::fflush(stdout);
                }
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    // A window that the run never reached or never closed is reported, and its file left incomplete
    for (auto& window : windows) {
        if (window->state != 2) {
            std::printf("ACTIVITY %s incomplete\n", window->name.c_str());
            if (window->state == 1) window->activity->close();
        }
    }
    return 0;
}
