# the speed mask gates only the update of the best speed, which starts at
# speed 0, and no-signal looks at every denominator


def choose_speed(factors, den, mask):
    best = 0
    for s in range(1, len(factors)):
        if (mask >> s) & 1 and factors[s] > factors[best]:
            best = s
    no_signal = all(value == 0 for value in den)
    return no_signal, best, 0 if no_signal else factors[best]
