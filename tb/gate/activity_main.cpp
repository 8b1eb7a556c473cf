// Runs activity_bench and writes the switching activity of the design between the bench's two marks
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vactivity_bench.h"

static int window_wanted = 0;

extern "C" void activity_window(int open) { window_wanted = open; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const char* file = context->commandArgsPlusMatch("activity_file=");
    const char* scope = context->commandArgsPlusMatch("activity_scope=");
    if (!file || !*file || !scope || !*scope) {
        std::printf("ACTIVITY FAIL: +activity_file=PATH and +activity_scope=SCOPE are needed\n");
        return 1;
    }
    std::string path = std::strchr(file, '=') + 1;
    std::string dumped = std::strchr(scope, '=') + 1;

    auto top = std::make_unique<Vactivity_bench>(context.get());
    std::unique_ptr<VerilatedSaifC> trace;
    enum { waiting, dumping, done } state = waiting;
    uint64_t start = 0;

    // Times go to the file relative to the opening, because the file's duration counts from zero.
    while (!context->gotFinish()) {
        top->eval();
        if (state == waiting && window_wanted) {
            trace = std::make_unique<VerilatedSaifC>();
            top->trace(trace.get(), 99);
            trace->dumpvars(0, dumped.c_str());
            trace->open(path.c_str());
            start = context->time();
            state = dumping;
        }
        if (state == dumping) {
            trace->dump(context->time() - start);
            if (!window_wanted) {
                trace->close();
                state = done;
            }
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (state != done) {
        std::printf("ACTIVITY FAIL: no complete window was written to %s\n", path.c_str());
        return 1;
    }
    std::printf("activity written to %s for %s\n", path.c_str(), dumped.c_str());
    return 0;
}
