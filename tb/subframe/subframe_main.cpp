#include "Vsubframe_tb.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_saif_c.h"
#endif

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

// ACTIVITY WINDOWS
static std::string window_wanted;
static bool window_changed = false;
static bool sample_wanted = false;

extern "C" void activity_window(const char* name) {
    window_wanted = name;
    window_changed = true;
}

extern "C" void activity_sample() { sample_wanted = true; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vsubframe_tb>(context.get());

    std::string folder;
    for (int i = 1; i < argc; i++)
        if (std::strncmp(argv[i], "+activity_dir=", 14) == 0) folder = argv[i] + 14;

#if VM_TRACE
    // Every level is traced. A net of the block's own level is written only
    // when the level of its driver inside the cell model is traced too, and
    // three levels still left out about 8,000 of the 67,000 nets.
    // Each window is written with times counted from its own start, so
    // that its duration and the time each net spends high are its own.
    std::unique_ptr<VerilatedSaifC> saif;
    if (!folder.empty()) {
        context->traceEverOn(true);
        saif = std::make_unique<VerilatedSaifC>();
        top->trace(saif.get(), 99);
    }
    bool open = false;
    uint64_t start = 0;
#else
    if (!folder.empty()) {
        std::fprintf(stderr, "activity: this build has no trace support\n");
        return 2;
    }
#endif

    // SIMULATION LOOP
    while (!context->gotFinish()) {
        top->eval();
#if VM_TRACE
        if (saif && window_changed) {
            if (open) {
                saif->dump(context->time() - start);
                saif->close();
                open = false;
            }
            if (!window_wanted.empty()) {
                start = context->time();
                saif->open(folder + "/" + window_wanted + ".saif");
                open = true;
            }
        }
        // Each sample of the trace costs a pass over the whole design, so
        // samples are taken at the clk_core edges alone, where the bench asks
        // for them, and not at every time step (an 85,000-cycle run took 84
        // minutes). A net that changes twice between two clk_core edges,
        // such as an AHB input at the clk_fabric edge and 1 ns later, counts
        // no transition.
        if (open && (sample_wanted || window_changed)) saif->dump(context->time() - start);
#endif
        window_changed = false;
        sample_wanted = false;
        if (context->gotFinish() || !top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

#if VM_TRACE
    if (open) saif->close();
#endif
    top->final();
    if (!context->gotFinish()) {
        std::fprintf(stderr, "simulation stopped with no event left before $finish\n");
        return 1;
    }
    return 0;
}
