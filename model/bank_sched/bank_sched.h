// Grant rule of top_bank_sched for one cycle
#pragma once

#include <cstdint>

#include "config.h"

inline int start_bank(int pointer, int banks, Placement placement)
{
    int bank = pointer % banks;
    if (placement == Placement::hashed)
        bank = (bank + pointer / banks) % banks;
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
    int read_banks = 0;
    int bank_stage[16];
    int bank_word[16];
};

class BankSchedule {
public:
    void init(int banks, int wait_limit, Placement placement);

    Grants decide(const ReadRequest& read, const StageView* stages);

    int banks() const { return banks_; }
    int start_of(int pointer) const { return start_bank(pointer, banks_, placement_); }
    bool aged(const StageView& stage) const { return wait_limit_ >= 0 && stage.age >= wait_limit_; }
    int word_in_bank(const StageView& stage, int bank) const;

private:
    int banks_ = 8;
    int wait_limit_ = 8;
    Placement placement_ = Placement::plain;
    int last_served_[16];
};
