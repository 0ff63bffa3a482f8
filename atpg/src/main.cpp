// ---------------------------------------------------------------------------
// main.cpp
// Stuck-at pattern generator command line
// ---------------------------------------------------------------------------
#include "run.h"

#include <cstring>
#include <iostream>
#include <stdexcept>

int main(int argc, char **argv) {
    std::string usage =
        "usage: atpg faults MODEL [--access] -o FILE\n"
        "       atpg generate MODEL --faults FILE --chain FILE [--threads N] [--seed S] [--access]\n"
        "                     [--backtracks B] [--second-backtracks B2] -o DIR\n"
        "       atpg check MODEL --faults FILE --patterns FILE --chain FILE [--prove K] [--seed S]\n"
        "                  [--threads N] [--backtracks B] [--verify N]\n";
    if (argc < 2) {
        std::cerr << usage;
        return 2;
    }
    std::string command = argv[1];
    try {
        if (command == "faults") return atpg::command_faults(argc - 2, argv + 2);
        if (command == "generate") return atpg::command_generate(argc - 2, argv + 2);
        if (command == "check") return atpg::command_check(argc - 2, argv + 2);
        std::cerr << usage;
        return 2;
    } catch (const std::exception &error) {
        std::cerr << "atpg " << command << ": error: " << error.what() << "\n";
        return 1;
    }
}
