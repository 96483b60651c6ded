#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vactivity_replay_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name;
    return match.compare(0, prefix.size(), prefix) == 0 ? match.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vactivity_replay_tb> top{new Vactivity_replay_tb{context.get()}};

    const std::string path = plusarg(context.get(), "vcd=");
    const std::string start_text = plusarg(context.get(), "dump_start_ps=");
    const std::string end_text = plusarg(context.get(), "dump_end_ps=");
    if (path.empty() || start_text.empty() || end_text.empty()) {
        std::fprintf(stderr, "+vcd=, +dump_start_ps= and +dump_end_ps= are required\n");
        return 2;
    }
    const uint64_t start = std::strtoull(start_text.c_str(), nullptr, 10);
    const uint64_t end = std::strtoull(end_text.c_str(), nullptr, 10);

    // The file is opened at once but written only inside the window. Its first dump holds every
    // value, so the window starts from a complete state.
    VerilatedVcdC vcd;
    top->trace(&vcd, 99);
    vcd.open(path.c_str());
    uint64_t first = 0;
    uint64_t last = 0;
    bool dumped = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (now >= start && now <= end) {
            vcd.dump(now);
            first = dumped ? first : now;
            last = now;
            dumped = true;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    vcd.close();
    top->final();

    if (!dumped) {
        std::printf("ACTIVITY no time step inside the window %llu to %llu ps\n",
                    static_cast<unsigned long long>(start), static_cast<unsigned long long>(end));
        return 3;
    }
    std::printf("ACTIVITY window %llu to %llu ps written to %s\n", static_cast<unsigned long long>(first),
                static_cast<unsigned long long>(last), path.c_str());
    return context->gotFinish() ? 0 : 4;
}
