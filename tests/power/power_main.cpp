#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_harness.h"
#include "Vpower_harness__Dpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static int requested = 0;

void activity_window(int window) { requested = window; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    std::string prefix = "activity";
    if (const char* match = context->commandArgsPlusMatch("activity=")) {
        std::string argument = match;
        prefix = argument.substr(argument.find('=') + 1);
    }
    const char* names[] = {nullptr, "full", "idle"};

    auto top = std::make_unique<Vpower_harness>(context.get());
    std::unique_ptr<VerilatedSaifC> trace;
    int open = 0;

    while (!context->gotFinish()) {
        top->eval();

        // the harness asks for a window from inside eval, so files change between time steps
        if (requested != open) {
            if (open) {
                trace->dump(context->time());
                trace->close();
                std::printf("POWER closed %s at %llu ps\n", names[open],
                            static_cast<unsigned long long>(context->time()));
            }
            open = requested;
            if (open) {
                // a closed trace file cannot be opened again, so every window gets its own
                std::string file = prefix + "_" + names[open] + ".saif";
                trace = std::make_unique<VerilatedSaifC>();
                top->trace(trace.get(), 99);
                trace->open(file.c_str());
                std::printf("POWER opened %s at %llu ps\n", file.c_str(),
                            static_cast<unsigned long long>(context->time()));
            }
        }
        if (open) trace->dump(context->time());

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (open) {
        trace->close();
        std::printf("POWER window %s left open at the end of the run\n", names[open]);
        return 1;
    }
    top->final();
    return context->gotFinish() ? 0 : 1;
}
