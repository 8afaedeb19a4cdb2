// Grant rule of top_bank_sched
#include "bank_sched.h"

void BankSchedule::init(int banks, int wait_limit, Placement placement)
{
    banks_ = banks;
    wait_limit_ = wait_limit;
    placement_ = placement;
    for (int bank = 0; bank < 16; bank++)
        last_served_[bank] = kStages - 1;
}

int BankSchedule::word_in_bank(const StageView& stage, int bank) const
{
    if (!stage.valid)
        return -1;
    int word = (bank - start_of(stage.pointer) + banks_) % banks_;
    if (word >= kWordsPerCell || !(stage.pending & (1u << word)))
        return -1;
    return word;
}

Grants BankSchedule::decide(const ReadRequest& read, const StageView* stages)
{
    Grants grants;
    for (int bank = 0; bank < banks_; bank++) {
        grants.bank_stage[bank] = -1;
        grants.bank_word[bank] = -1;
    }

    // read, unless an aged word waits in one of its banks
    int read_banks = 0;
    if (read.valid) {
        for (int word = 0; word < read.words; word++)
            read_banks |= 1 << ((start_of(read.pointer) + word) % banks_);
        bool blocked = false;
        for (int stage = 0; stage < kStages; stage++) {
            if (!aged(stages[stage]))
                continue;
            for (int bank = 0; bank < banks_; bank++)
                if ((read_banks >> bank & 1) && word_in_bank(stages[stage], bank) >= 0)
                    blocked = true;
        }
        grants.read = !blocked;
    }
    if (!grants.read)
        read_banks = 0;
    grants.read_banks = read_banks;

    // one word write in every other bank, aged registers first, round robin in each class
    for (int bank = 0; bank < banks_; bank++) {
        if (read_banks >> bank & 1)
            continue;
        int chosen = -1;
        for (int pass = 0; pass < 2 && chosen < 0; pass++) {
            for (int step = 1; step <= kStages; step++) {
                int stage = (last_served_[bank] + step) % kStages;
                if (word_in_bank(stages[stage], bank) < 0)
                    continue;
                if (pass == 0 && !aged(stages[stage]))
                    continue;
                chosen = stage;
                break;
            }
        }
        if (chosen < 0)
            continue;
        grants.bank_stage[bank] = chosen;
        grants.bank_word[bank] = word_in_bank(stages[chosen], bank);
        last_served_[bank] = chosen;
    }
    return grants;
}
