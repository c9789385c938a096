// =============================================================================
// clock_main.cpp : clock driver for the unit testbenches
// =============================================================================

#include <cstdint>
#include <memory>

#include "verilated.h"
#include "Vunit.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vunit> top{new Vunit{context.get()}};

    // 1 ns period, in steps of the 1 ps precision
    top->core_clk = 0;
    top->eval();
    while (!context->gotFinish()) {
        context->timeInc(500);
        top->core_clk = !top->core_clk;
        top->eval();
    }
    top->final();
    return 0;
}
