#include "Vtb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <cstdio>
#include <memory>
#include <string>

extern "C" int tb_failed();

int main(int argc, char** argv) {
    // the PLL models may print before the scenario starts, so the buffering is set first
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_top>(context.get(), "TOP");

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();

#if VM_COVERAGE
    const char* coverage = context->commandArgsPlusMatch("coverage=");
    std::string path = coverage && *coverage ? std::string(coverage).substr(10) : "coverage.dat";
    context->coveragep()->write(path.c_str());
#endif

    // a run that ends without $finish has hung on an empty event queue
    return tb_failed() || !context->gotFinish() ? 1 : 0;
}
