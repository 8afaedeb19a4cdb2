// Grant rule of top_bank_sched for one cycle
#pragma once

#include <cstdint>
#include <vector>

#include "config.h"

inline int start_bank(int pointer, int banks, Placement placement)
{
    if (placement == Placement::rtl)
        placement = rtl_placement(banks);
    int bank = pointer % banks;
    if (placement == Placement::hashed)
        bank = (bank + pointer / banks) % banks;
    if (placement == Placement::scrambled) {
        int group = (pointer / banks) & 0xff;
        bank = (bank + (group ^ (group >> 1) ^ (group >> 3))) % banks;
    }
    if (placement == Placement::digits || placement == Placement::digits_half) {
        // base-N digit sum; the half variant weighs digit 3 by N / 2, p[9] x 4 at eight banks
        int rest = pointer / banks;
        for (int digit = 1; rest > 0; digit++) {
            int weight = digit == 3 && placement == Placement::digits_half ? banks / 2 : 1;
            bank += weight * (rest % banks);
            rest /= banks;
        }
        bank %= banks;
    }
    if (placement == Placement::digits_xor) {
        // every octal digit XORed in, eight banks only
        int rest = pointer / banks;
        for (; rest > 0; rest /= banks)
            bank ^= rest % banks;
    }
    if (placement == Placement::scrambled_xor) {
        // eight banks only
        int group = pointer / banks;
        bank ^= (group ^ (group >> 1) ^ (group >> 2) ^ (group >> 3) ^ (group >> 5)) & 7;
    }
    return bank;
}

inline int row_group(int pointer, int banks)
{
    return pointer / banks;
}

struct StageView {
    bool valid = false;
    int pointer = 0;
    uint8_t pending = 0;
    int age = 0;
};

struct ReadRequest {
    bool valid = false;
    int pointer = 0;
    int words = 0;
};

struct Grants {
    bool read = false;
    bool read_blocked = false;
    int aged_words = 0;
    int read_banks = 0;
    int bank_stage[16];
    int bank_word[16];
};

class BankSchedule {
public:
    void init(int banks, int wait_limit, Placement placement);

    Grants decide(const ReadRequest& read, const StageView* stages);

    int banks() const { return banks_; }
    int start_of(int pointer) const { return starts_[pointer]; }
    bool aged(const StageView& stage) const { return wait_limit_ >= 0 && stage.age >= wait_limit_; }

private:
    int banks_ = 8;
    int wait_limit_ = 8;
    int last_served_[16];

    // start bank of every pointer, decoded once a run
    std::vector<uint8_t> starts_;
};
