4d5f64c707ea5b219d86e542bf1a12391e5fafd1d7b2192f7cdb82392ac39ac0  final.def
